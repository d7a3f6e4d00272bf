#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "design.hh"

namespace tympanum {

class ThreadPool;
struct SpefNet;

enum class MoveKind : uint8_t { Swap, Resize, RemoveBuffer, RemovePair, VtLower, Upsize };

const char *moveKindName(MoveKind kind);
bool isPhysical(MoveKind kind);
bool isRemoval(MoveKind kind);

struct Move {
  MoveKind kind = MoveKind::Swap;
  int inst = -1;
  int from = -1;   // master
  int to = -1;     // master, -1 for a removal
  int inst2 = -1;  // second inverter of a pair
  double saving = 0.0;
};

// Where a move ran out of room.
struct Violation {
  int scene = -1;
  int pin = -1;
  int tag = -1;
  int rf = 0;
  int el = 0;
  int limit_kind = -1;  // 0 slew, 1 capacitance, 2 fanout; -1 for timing
};

struct Verdict {
  bool ok = true;
  Violation violation;
};

struct TagEntry {
  int tag = -1;
  bool fallback = false;  // from all tags of its fan-in, the tags not matching
  float arrival[2][2];    // [rf][el]
  float start[2][2];
  float required[2][2];   // OpenSTA's, the tightest over the tags merged into this one
  float offset[2][2];     // OpenSTA's value less the engine's model at the start
  float bound[2][2];      // late: latest allowed arrival; early: earliest
  float bound_physical[2][2];
  float floor_base[2][2];  // arrival that the path floor is taken from
};

struct CheckState {
  int entry = -1;      // TagEntry of the data arrival at the endpoint
  int clock_pin = -1;  // related pin of the library check, -1 when none
  int arc = -1;        // Liberty check arc index in the endpoint cell
  float floor = 0.0f;
  float exported_slack = 0.0f;
  // The exported slack, or less where the entry merges tags of one clock
  // whose worst arrival and tightest required come from different paths
  // (launch registers with different CRPR, say). Then only the pairing of
  // the two bounds every path, so the timer holds that instead.
  float start_slack = 0.0f;
  float data_slew_start = 0.0f;
  float delta_check = 0.0f;  // setup or hold time change with the data slew
};

struct SceneTiming {
  std::vector<int> entry_begin;  // by pin, one past the end at the back
  std::vector<TagEntry> entries;
  std::vector<std::array<float, 4>> slew;  // [rf * 2 + el]
  std::vector<std::array<float, 4>> slew_start;
  std::vector<std::array<float, 4>> slew_offset;
  std::vector<std::array<float, 4>> load;  // drivers
  std::vector<std::array<float, 4>> load_extra;
  std::vector<CheckState> checks;  // parallel to SceneData::checks
  std::vector<int> check_begin;    // checks by pin
  std::vector<int> check_list;
  // Electrical limits by pin, slew, capacitance and fanout; NaN where none.
  std::vector<std::array<float, 3>> limit;
  std::vector<std::array<float, 3>> value_start;
  std::vector<std::array<float, 3>> value_model_start;
};

struct Margins {
  double swap = 2.0;
  double route_setup = 10.0;
  double route_hold = 5.0;
  double electrical = 0.10;
};

class Timer {
public:
  Timer(Design &design, ThreadPool &pool, const Margins &margins);
  ~Timer();

  Design &design() { return design_; }
  const Design &design() const { return design_; }
  int sceneCount() const { return static_cast<int>(scenes_.size()); }
  const SceneTiming &scene(int index) const { return scenes_[index]; }
  const Margins &margins() const { return margins_; }

  // Floors by scene and check row. Bounds follow from them.
  void setFloors(const std::vector<std::vector<float>> &floors);

  // Path floors at every pin (on by default); bounds follow on the next setFloors.
  void setPinFloors(bool on) { pin_floors_ = on; }
  bool pinFloors() const { return pin_floors_; }
  // Pins whose committed arrival breaks its path floor.
  int pinFloorViolations(bool physical) const;
  // Path floors from now on start at the committed arrival where it is
  // better than the export's, so that gains are kept.
  void rebasePinFloors();

  // Retimes every pin from the current masters and recomputes the bounds.
  void fullRetime();

  Verdict evaluate(const Move &move, int worker) const;
  void commit(const Move &move);

  double slack(int scene, int check) const;
  bool holds(int scene, int check, bool physical) const;
  bool alive(int inst) const { return alive_[inst] != 0; }

  // Path resistance from the driver to a load, from the SPEF, in kohm.
  void setPathResistance(std::vector<float> resistance) { path_resistance_ = std::move(resistance); }

  // Least wire capacitance per um of span that a rerouted net is taken to
  // have at a corner (fF/um), and the span allowance for pin offsets (um).
  float wireFloor(int corner) const { return wire_floor_[corner]; }
  static constexpr float SpanAllowance = 2.0f;
  // The router's tree for a merged net of more loads outgrows the span-based wire estimate, so the
  // far loads' slew is underestimated (58 to 77 loads reached 374 to 396 ps against 225 predicted).
  static constexpr int MergedLoadLimit = 32;

  // Wire capacitance of a net for one analysis. A merged net has a lower
  // figure for early analysis than for late.
  float wireCap(int corner, int net, int el) const;

  int level(int pin) const { return level_[pin]; }
  const std::vector<int> &order() const { return order_; }
  const std::vector<int> &faninOf(int pin) const { return fanin_[pin]; }
  const std::vector<int> &fanoutOf(int pin) const { return fanout_[pin]; }
  int wireDriver(int pin) const { return wire_driver_[pin]; }
  bool fixed(int pin) const { return fixed_[pin] != 0; }
  int brokenLoops() const { return broken_loops_; }
  int entryOf(int scene, int pin, int tag) const;

  // Arrival change at the move's own outputs, worst over scenes, late.
  double outputDelayChange(const Move &move) const;

  // Follows the tightest bound from a pin forward to the endpoint check
  // that sets it; -1 if none is found.
  int traceCheck(int scene, int pin, int tag, int rf, int el, bool physical) const;

  int masterOf(int inst) const { return design_.instances[inst].master; }

  // Delay and slew of the arcs between two pins for a master, [rf_in][rf_out].
  void modelArc(int scene, int master, int from_pin, int to_pin, int el, const float *in_slew,
                const float *load, float delay[2][2], float slew[2][2], bool present[2][2]) const;

  // Late delay change of a driver per fF of load, ps/fF.
  double driveResistance(int scene, int driver) const;

  // An electrical entry as now predicted: the exported value moved by the
  // model's change since the start. kind 0 slew, 1 capacitance, 2 fanout.
  float electricalValue(int scene, int pin, int kind) const;

  // No pin breaks a limit it met at the start, or gets worse where it did not.
  bool electricalClean(bool physical) const;
  std::vector<Violation> electricalViolations(bool physical, size_t most) const;

  // A net of the instance has a pin that the reroute could push over a limit.
  bool routeExposed(int scene, int inst, Violation &violation) const;

private:
  struct Overlay;
  struct RemovalShape {
    int input = -1;       // the removed cell's input
    int output = -1;      // the last removed cell's output
    int driver = -1;
    int input_net = -1;   // survives as the merged net
    int output_net = -1;
    int middle_net = -1;  // between the inverters of a pair
    float resistance = 0.0f;  // driver to the removed input, along any earlier merges, kohm
    std::vector<int> loads;   // of the merged net
  };

  void buildGraph();
  void initScene(int scene);
  void computeLoads(int scene);
  void forwardAll(int scene);
  void computeOffsets(int scene);
  void computeBounds(int scene);
  void updateBounds(int scene, const std::vector<int> &seeds);
  bool computeBound(int scene, int pin);

  int masterOf(int inst, const Overlay *overlay) const;
  const float *slewOf(int scene, int pin, const Overlay *overlay) const;
  float arrivalOf(int scene, int pin, int entry, int rf, int el, const Overlay *overlay) const;
  void loadOf(int scene, int pin, const Overlay *overlay, float load[4]) const;
  void computePin(int scene, int pin, const Overlay *overlay, float slew[4], float *arrivals,
                  bool use_offsets) const;
  float checkDelta(int scene, int check, const Overlay *overlay) const;
  bool propagate(int scene, const Move &move, Overlay &overlay, bool commit, Verdict &verdict) const;
  void seedMove(int scene, const Move &move, Overlay &overlay) const;
  float limitOf(int scene, int pin, int kind, const Overlay *overlay) const;
  float capacitanceValue(int scene, int pin, const float load[4]) const;
  void computeWireFloors();
  bool removalShape(const Move &move, RemovalShape &shape) const;
  void mergedWire(int corner, const RemovalShape &shape, float wire[2]) const;
  float mergedSpan(int driver, const std::vector<int> &loads) const;
  bool slewTight(int scene, int pin) const;
  float pinFloorBound(const TagEntry &entry, int rf, int el, bool physical) const;

  Design &design_;
  ThreadPool &pool_;
  Margins margins_;
  std::vector<SceneTiming> scenes_;

  std::vector<std::vector<int>> fanin_;
  std::vector<std::vector<int>> fanout_;
  std::vector<int> wire_driver_;
  std::vector<int> level_;
  std::vector<int> order_;
  std::vector<uint8_t> fixed_;
  std::vector<uint8_t> alive_;
  std::vector<float> path_resistance_;  // by load pin, kohm
  std::vector<float> wire_floor_;       // by corner, fF/um
  std::vector<float> wire_typical_;     // by corner, fF/um
  std::vector<std::vector<float>> early_wire_;  // by corner and net, NaN where not merged
  int broken_loops_ = 0;
  bool pin_floors_ = true;

  mutable std::vector<std::unique_ptr<Overlay>> scratch_;
};

}  // namespace tympanum
