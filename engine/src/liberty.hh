#pragma once

#include <cmath>
#include <memory>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "expression.hh"

namespace tympanum {

// All values are held in ps, fF and pW whatever the library's own units.

enum class AxisVariable : uint8_t {
  InputSlew,
  LoadCapacitance,
  RelatedPinSlew,
  ConstrainedPinSlew,
  Other
};

struct TableAxis {
  AxisVariable variable = AxisVariable::Other;
  std::vector<float> values;

  // Lower index of the interpolation interval, as OpenSTA picks it: the
  // first or last interval is used beyond either end, so values outside
  // the axis are extrapolated linearly.
  size_t intervalIndex(float value) const;
};

class Table {
public:
  bool exists() const { return order_ >= 0; }
  int order() const { return order_; }
  const TableAxis &axis1() const { return axis1_; }
  const TableAxis &axis2() const { return axis2_; }
  float value(size_t index1, size_t index2 = 0) const
  {
    return values_[index1 * (order_ == 2 ? axis2_.values.size() : 1) + index2];
  }

  // Interpolated value at the two axis values.
  float lookup(float axis_value1, float axis_value2) const;

  // Delay or slew of a gate arc, axes taken in either order.
  float gateValue(float input_slew, float load_capacitance) const;
  // Setup or hold margin.
  float checkValue(float related_slew, float constrained_slew) const;

  void setConstant(float value);
  void set(TableAxis axis1, std::vector<float> values);
  void set(TableAxis axis1, TableAxis axis2, std::vector<float> values);
  void scale(float factor);

private:
  float axisValue(const TableAxis &axis, float slew, float capacitance) const;

  int order_ = -1;
  float constant_ = 0.0f;
  TableAxis axis1_;
  TableAxis axis2_;
  std::vector<float> values_;
};

enum class PinDirection : uint8_t { Input, Output, Inout, Internal, Unknown };

enum class TimingSense : uint8_t { PositiveUnate, NegativeUnate, NonUnate };

enum class TimingType : uint8_t {
  Combinational,
  CombinationalRise,
  CombinationalFall,
  ThreeStateEnable,
  ThreeStateDisable,
  RisingEdge,
  FallingEdge,
  Preset,
  Clear,
  SetupRising,
  SetupFalling,
  HoldRising,
  HoldFalling,
  RecoveryRising,
  RecoveryFalling,
  RemovalRising,
  RemovalFalling,
  Other
};

bool isCheck(TimingType type);
bool isSetupCheck(TimingType type);
bool isHoldCheck(TimingType type);
bool isClockEdge(TimingType type);

struct TimingArc {
  int from_pin = -1;
  int to_pin = -1;
  TimingSense sense = TimingSense::NonUnate;
  TimingType type = TimingType::Combinational;
  std::string when;
  Table cell_rise;
  Table cell_fall;
  Table rise_transition;
  Table fall_transition;
  Table rise_constraint;
  Table fall_constraint;
};

struct LibertyPin {
  std::string name;
  std::string bus;  // the bus or bundle it belongs to, if any
  PinDirection direction = PinDirection::Unknown;
  // Capacitance by [rise/fall][min/max], as OpenSTA keeps it.
  float capacitance[2][2] = {{0.0f, 0.0f}, {0.0f, 0.0f}};
  float max_transition = NAN;
  float max_capacitance = NAN;
  float min_capacitance = NAN;
  float max_fanout = NAN;
  bool is_clock = false;
  std::string function_text;
  Expression function;
  std::vector<int> arcs_to;
  std::vector<int> arcs_from;

  float riseCapacitance(bool max = true) const { return capacitance[0][max ? 1 : 0]; }
  float fallCapacitance(bool max = true) const { return capacitance[1][max ? 1 : 0]; }
  bool isInput() const { return direction == PinDirection::Input || direction == PinDirection::Inout; }
  bool isOutput() const { return direction == PinDirection::Output || direction == PinDirection::Inout; }
};

struct LeakageGroup {
  Expression when;  // empty when unconditional
  float value = 0.0f;
  std::string related_pg_pin;
};

// The state of a flip-flop or latch: IQ takes data on its clock or enable.
struct Storage {
  std::string output;           // IQ
  std::string output_inverted;  // IQN
  Expression data;              // next_state or data_in
};

struct LibertyCell {
  std::string name;
  std::string library;
  std::string file;
  float area = 0.0f;
  bool has_cell_leakage = false;
  float cell_leakage = 0.0f;
  bool dont_use = false;
  bool is_memory = false;
  bool interface_timing = false;
  bool is_macro = false;
  bool is_sequential = false;
  bool is_clock_gate = false;
  std::string footprint;
  std::unordered_map<std::string, std::string> pg_pin_types;
  std::vector<LeakageGroup> leakage;
  std::vector<Storage> storage;
  std::vector<LibertyPin> pins;
  std::vector<TimingArc> arcs;

  int findPin(const std::string &name) const;
  const LibertyPin *pin(const std::string &name) const;
};

struct LibraryUnits {
  float time = 1.0f;         // library time unit in ps
  float capacitance = 1.0f;  // in fF
  float power = 1.0f;        // leakage power unit in pW
};

class LibertyLibrary {
public:
  std::string name;
  std::string file;
  LibraryUnits units;
  float default_max_transition = NAN;
  float nominal_voltage = NAN;
  std::vector<std::unique_ptr<LibertyCell>> cells;

  const LibertyCell *findCell(const std::string &name) const;
  void index();

private:
  std::unordered_map<std::string, const LibertyCell *> by_name_;
};

struct LibertyReadOptions {
  // Only these cells are read, unless empty.
  std::unordered_set<std::string> cells;
};

std::unique_ptr<LibertyLibrary> readLiberty(const std::string &path,
                                            const LibertyReadOptions &options = {});

// Reads several files on worker threads.
std::vector<std::unique_ptr<LibertyLibrary>> readLibraries(
    const std::vector<std::string> &paths,
    const LibertyReadOptions &options,
    int threads);

}  // namespace tympanum
