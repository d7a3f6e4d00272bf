#pragma once

#include <cmath>
#include <cstdint>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

#include "leakage.hh"
#include "liberty.hh"

namespace tympanum {

class ThreadPool;

enum InstanceFlag : uint32_t {
  FlagPhysical = 1u << 0,
  FlagMacro = 1u << 1,
  FlagSequential = 1u << 2,
  FlagClockGate = 1u << 3,
  FlagClock = 1u << 4,
  FlagDontTouch = 1u << 5,
  FlagPortBuffer = 1u << 6,
  FlagFixed = 1u << 7
};

enum class Removable : uint8_t { None, Buffer, Inverter };

enum class CheckKind : uint8_t {
  Setup, Hold, Recovery, Removal, MaxDelay, MinDelay,
  OutputSetup, OutputHold, GatingSetup, GatingHold
};

const char *checkKindName(CheckKind kind);
bool isLateCheck(CheckKind kind);

enum class LimitKind : uint8_t { Slew, Capacitance, Fanout };

// Index 0 is rise or late, 1 is fall or early.
constexpr int Rise = 0;
constexpr int Fall = 1;
constexpr int Late = 0;
constexpr int Early = 1;

struct Corner {
  std::string name;
  std::string role;
  std::vector<std::string> liberty;
  std::string spef;
};

struct Scene {
  std::string name;
  std::string mode;
  std::string corner;
  int corner_index = -1;
  std::string sdc;
  float cell_derate[2] = {1.0f, 1.0f};  // late, early
  float net_derate[2] = {1.0f, 1.0f};
};

struct Master {
  std::string name;
  std::string family;
  std::string vt;
  std::string drive;
  float area = 0.0f;
  int vt_rank = 0;          // 0 SLVT, 1 LVT, 2 RVT: higher leaks less
  double drive_strength = 0.0;
  std::vector<const LibertyCell *> cells;  // by corner
  std::unique_ptr<CellLeakage> leakage;    // at the leakage corner
  // Exported pin capacitances, rise and fall, by corner and pin name.
  std::vector<std::unordered_map<std::string, std::pair<float, float>>> exported_caps;
};

struct Instance {
  std::string name;
  int master = -1;     // -1 for a master with no Liberty view
  std::string master_name;
  float x = 0.0f;
  float y = 0.0f;
  std::string orient;
  std::string status;
  uint32_t flags = 0;
  std::vector<int> pins;

  bool removed = false;  // taken out by a buffer or pair removal
  bool candidate = false;
  std::vector<int> options;  // allowed masters of its family, its own among them
  Removable removable = Removable::None;
  std::string reason;        // from the exporter, empty when none
};

enum class SignalDirection : uint8_t { In, Out, Inout };

struct Pin {
  std::string name;
  std::string port;  // the Liberty pin name, or the top port name
  int inst = -1;
  SignalDirection dir = SignalDirection::In;
  int net = -1;
  bool isDriver() const
  {
    return inst < 0 ? dir != SignalDirection::Out : dir != SignalDirection::In;
  }
};

struct Net {
  std::string name;
  int driver = -1;
  bool clock = false;
  bool special = false;
  std::vector<int> loads;
  std::vector<float> pin_cap;   // by corner, as exported
  std::vector<float> wire_cap;  // by corner
};

struct TimingRow {
  int pin;
  uint8_t rf;
  uint8_t el;
  bool worst;
  int tag;
  float arrival;
  float required;
  float slew;
};

struct CheckRow {
  int pin;
  CheckKind kind;
  uint8_t el;
  uint8_t rf;
  int tag;
  float slack;
};

struct LimitRow {
  int pin;
  LimitKind kind;
  float limit;
  float value;
};

struct SceneData {
  std::vector<TimingRow> timing;
  std::vector<CheckRow> checks;
  std::vector<LimitRow> limits;
};

class Design {
public:
  std::string folder;
  std::string design_name;
  std::string netlist_hash;
  std::string leakage_scene_name;
  int leakage_scene = -1;
  std::vector<Corner> corners;
  std::vector<Scene> scenes;
  std::vector<SceneData> scene_data;
  std::vector<Master> masters;
  std::vector<Instance> instances;
  std::vector<Pin> pins;
  std::vector<Net> nets;
  std::vector<std::string> tags;
  std::vector<float> duty;  // by pin, NaN where not exported
  std::vector<int8_t> logic; // by pin, 0 or 1 where the leakage scene holds it constant, else -1
  std::vector<std::unique_ptr<LibertyLibrary>> libraries;

  int findMaster(const std::string &name) const;
  int findPin(const std::string &name) const;
  int findInstance(const std::string &name) const;
  int findTag(const std::string &name) const;
  int internTag(const std::string &name);
  int cornerOf(int scene) const { return scenes[scene].corner_index; }

  // Liberty view of an instance at a corner, or null.
  const LibertyCell *cell(int inst, int corner) const;
  const LibertyCell *cellOfMaster(int master, int corner) const
  {
    return master < 0 ? nullptr : masters[master].cells[corner];
  }
  bool isStandardCell(int inst) const;

  // Pin capacitance as OpenSTA sees it: rise or fall, early (min) or late (max).
  float pinCapacitance(int pin, int master, int corner, int rf, int el) const;

  // Leakage of an instance with a given master, weighted by its pins' duties.
  double instanceLeakage(int inst, int master) const;
  double totalLeakage() const;
  double totalArea() const;

  std::unordered_map<std::string, int> master_index;
  std::unordered_map<std::string, int> pin_index;
  std::unordered_map<std::string, int> instance_index;
  std::unordered_map<std::string, int> tag_index;
};

struct ReadOptions {
  int threads = 8;
  bool timing = true;
};

// Reads and checks an export folder. Throws InputError on any mismatch.
std::unique_ptr<Design> readExport(const std::string &folder, ThreadPool &pool,
                                   const ReadOptions &options = {});

// Marks every net of the clock network, from the Liberty clock pins back
// through buffers, inverters and clock gates.
void markClockNetwork(Design &design);

// FNV-1a hash of the canonical netlist text, as the exporter computes it.
std::string netlistHash(const Design &design);

}  // namespace tympanum
