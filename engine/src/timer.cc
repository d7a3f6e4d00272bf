#include "timer.hh"

#include <algorithm>
#include <cmath>
#include <limits>
#include <queue>

#include "parallel.hh"

namespace tympanum {

namespace {

constexpr float Infinity = std::numeric_limits<float>::infinity();
constexpr float Tolerance = 1e-3f;        // ps, for bounds and limits
constexpr float CommitEpsilon = 1e-4f;    // ps, propagation on commit
constexpr float SlewEpsilon = 0.02f;      // ps, propagation when only checking

inline bool worse(int el, float value, float than) { return el == Late ? value > than : value < than; }

}  // namespace

const char *moveKindName(MoveKind kind)
{
  switch (kind) {
  case MoveKind::Swap: return "swap";
  case MoveKind::Resize: return "resize";
  case MoveKind::RemoveBuffer: return "remove_buffer";
  case MoveKind::RemovePair: return "remove_pair";
  case MoveKind::VtLower: return "vt_lower";
  case MoveKind::Upsize: return "upsize";
  }
  return "?";
}

bool isPhysical(MoveKind kind)
{
  return kind == MoveKind::Resize || kind == MoveKind::RemoveBuffer || kind == MoveKind::RemovePair
    || kind == MoveKind::Upsize;
}

bool isRemoval(MoveKind kind)
{
  return kind == MoveKind::RemoveBuffer || kind == MoveKind::RemovePair;
}

// TENTATIVE STATE

struct Timer::Overlay {
  struct Values {
    int pin;
    float slew[4];
    float load[4];
    bool has_load;
    bool computed;
    int arrival_base;
  };
  // A load of the merged net. Early analysis takes it with no wire at all.
  struct Rewire {
    int load;
    int driver;
    int via;      // the removed cell's input pin, whose wire is kept late; -1 for a load that stays
    float extra;  // late delay of the added tree through the shared wire, kohm * fF
  };

  int generation = 0;
  std::vector<int> stamp;
  std::vector<int> slot;
  std::vector<int> queued;
  std::vector<Values> values;
  std::vector<float> arrivals;
  std::vector<std::pair<int, int>> heap;  // level, pin

  int inst = -1;
  int master = -1;
  int inst2 = -1;
  bool removal = false;
  bool physical = false;
  std::vector<Rewire> rewires;
  std::vector<int> rewire_stamp;
  std::vector<int> rewire_slot;
  std::vector<std::pair<int, int>> fanout_change;  // driver, change of load count

  void reset(size_t pins)
  {
    if (stamp.size() != pins) {
      stamp.assign(pins, 0);
      slot.assign(pins, 0);
      queued.assign(pins, 0);
      rewire_stamp.assign(pins, 0);
      rewire_slot.assign(pins, 0);
      generation = 0;
    }
    generation++;
    values.clear();
    arrivals.clear();
    heap.clear();
    rewires.clear();
    fanout_change.clear();
    inst = master = inst2 = -1;
    removal = physical = false;
  }

  Values *find(int pin)
  {
    return stamp[pin] == generation ? &values[slot[pin]] : nullptr;
  }
  const Values *find(int pin) const
  {
    return stamp[pin] == generation ? &values[slot[pin]] : nullptr;
  }
  Values &touch(int pin)
  {
    if (stamp[pin] != generation) {
      stamp[pin] = generation;
      slot[pin] = static_cast<int>(values.size());
      values.push_back({pin, {}, {}, false, false, -1});
    }
    return values[slot[pin]];
  }
  const Rewire *rewire(int pin) const
  {
    return rewire_stamp[pin] == generation ? &rewires[rewire_slot[pin]] : nullptr;
  }
  void addRewire(const Rewire &entry)
  {
    rewire_stamp[entry.load] = generation;
    rewire_slot[entry.load] = static_cast<int>(rewires.size());
    rewires.push_back(entry);
  }
  void push(int level, int pin)
  {
    if (queued[pin] == generation)
      return;
    queued[pin] = generation;
    heap.emplace_back(level, pin);
    std::push_heap(heap.begin(), heap.end(), std::greater<>());
  }
  int pop()
  {
    std::pop_heap(heap.begin(), heap.end(), std::greater<>());
    int pin = heap.back().second;
    heap.pop_back();
    queued[pin] = generation - 1;
    return pin;
  }
};

// CONSTRUCTION

Timer::Timer(Design &design, ThreadPool &pool, const Margins &margins) :
  design_(design), pool_(pool), margins_(margins)
{
  alive_.assign(design_.instances.size(), 1);
  buildGraph();
  computeWireFloors();
  scenes_.resize(design_.scenes.size());
  pool_.forEach(scenes_.size(), [&](size_t scene, int) { initScene(static_cast<int>(scene)); }, 1);
  scratch_.resize(static_cast<size_t>(pool_.size()));
  for (auto &overlay : scratch_)
    overlay = std::make_unique<Overlay>();
}

Timer::~Timer() = default;

void Timer::buildGraph()
{
  const Design &d = design_;
  size_t count = d.pins.size();
  fanin_.assign(count, {});
  fanout_.assign(count, {});
  wire_driver_.assign(count, -1);
  fixed_.assign(count, 0);

  // WIRES
  for (size_t net = 0; net < d.nets.size(); net++) {
    const Net &entry = d.nets[net];
    if (entry.driver < 0)
      continue;
    for (int load : entry.loads) {
      wire_driver_[load] = entry.driver;
      fanin_[load].push_back(entry.driver);
      fanout_[entry.driver].push_back(load);
    }
  }

  // CELL ARCS
  // An input feeds an output if any master the instance may take has an arc.
  for (size_t inst = 0; inst < d.instances.size(); inst++) {
    const Instance &instance = d.instances[inst];
    std::vector<int> masters = instance.options;
    if (instance.master >= 0 && std::find(masters.begin(), masters.end(), instance.master) == masters.end())
      masters.push_back(instance.master);
    for (int output : instance.pins) {
      if (d.pins[output].dir == SignalDirection::In)
        continue;
      for (int input : instance.pins) {
        if (input == output || d.pins[input].dir == SignalDirection::Out)
          continue;
        bool linked = false;
        for (int master : masters) {
          for (const LibertyCell *cell : d.masters[master].cells) {
            if (!cell || linked)
              continue;
            int from = cell->findPin(d.pins[input].port);
            int to = cell->findPin(d.pins[output].port);
            if (from < 0 || to < 0)
              continue;
            for (int arc : cell->pins[to].arcs_to)
              if (cell->arcs[arc].from_pin == from && !isCheck(cell->arcs[arc].type)
                  && cell->arcs[arc].type != TimingType::Other)
                linked = true;
          }
        }
        if (linked) {
          fanin_[output].push_back(input);
          fanout_[input].push_back(output);
        }
      }
    }
  }

  // FIXED PINS
  // The clock network is never edited, and neither are pins with no
  // Liberty view or no fan-in.
  for (size_t pin = 0; pin < count; pin++) {
    const Pin &entry = d.pins[pin];
    if (entry.net >= 0 && d.nets[entry.net].clock)
      fixed_[pin] = 1;
    if (entry.inst >= 0 && d.instances[entry.inst].master < 0)
      fixed_[pin] = 1;
    if (fanin_[pin].empty())
      fixed_[pin] = 1;
  }

  // LEVELS
  level_.assign(count, 0);
  std::vector<int> pending(count, 0);
  for (size_t pin = 0; pin < count; pin++)
    pending[pin] = static_cast<int>(fanin_[pin].size());
  std::vector<int> ready;
  for (size_t pin = 0; pin < count; pin++)
    if (pending[pin] == 0)
      ready.push_back(static_cast<int>(pin));
  order_.clear();
  while (!ready.empty()) {
    int pin = ready.back();
    ready.pop_back();
    order_.push_back(pin);
    for (int next : fanout_[pin]) {
      level_[next] = std::max(level_[next], level_[pin] + 1);
      if (--pending[next] == 0)
        ready.push_back(next);
    }
  }
  // Pins on a combinational loop keep their exported timing.
  if (order_.size() < count) {
    for (size_t pin = 0; pin < count; pin++)
      if (pending[pin] > 0) {
        fixed_[pin] = 1;
        broken_loops_++;
        order_.push_back(static_cast<int>(pin));
      }
  }
  std::stable_sort(order_.begin(), order_.end(), [&](int a, int b) { return level_[a] < level_[b]; });
}

void Timer::initScene(int scene)
{
  const Design &d = design_;
  SceneTiming &s = scenes_[scene];
  const SceneData &data = d.scene_data[scene];
  size_t count = d.pins.size();

  // ENTRIES
  std::vector<std::vector<int>> rows_by_pin(count);
  for (size_t row = 0; row < data.timing.size(); row++)
    rows_by_pin[data.timing[row].pin].push_back(static_cast<int>(row));
  s.entry_begin.assign(count + 1, 0);
  s.slew.assign(count, {0.0f, 0.0f, 0.0f, 0.0f});
  for (size_t pin = 0; pin < count; pin++) {
    s.entry_begin[pin] = static_cast<int>(s.entries.size());
    bool slew_seen[4] = {false, false, false, false};
    for (int row : rows_by_pin[pin]) {
      const TimingRow &timing = data.timing[row];
      int found = -1;
      for (int e = s.entry_begin[pin]; e < static_cast<int>(s.entries.size()); e++)
        if (s.entries[e].tag == timing.tag)
          found = e;
      if (found < 0) {
        TagEntry entry;
        entry.tag = timing.tag;
        for (int rf = 0; rf < 2; rf++)
          for (int el = 0; el < 2; el++) {
            entry.arrival[rf][el] = NAN;
            entry.start[rf][el] = NAN;
            entry.floor_base[rf][el] = NAN;
            entry.required[rf][el] = NAN;
            entry.offset[rf][el] = NAN;
            entry.bound[rf][el] = el == Late ? Infinity : -Infinity;
            entry.bound_physical[rf][el] = entry.bound[rf][el];
          }
        s.entries.push_back(entry);
        found = static_cast<int>(s.entries.size()) - 1;
      }
      s.entries[found].arrival[timing.rf][timing.el] = timing.arrival;
      s.entries[found].start[timing.rf][timing.el] = timing.arrival;
      s.entries[found].floor_base[timing.rf][timing.el] = timing.arrival;
      s.entries[found].required[timing.rf][timing.el] = timing.required;
      int index = timing.rf * 2 + timing.el;
      if (!std::isnan(timing.slew) && !slew_seen[index]) {
        s.slew[pin][index] = timing.slew;
        slew_seen[index] = true;
      }
    }
  }
  s.entry_begin[count] = static_cast<int>(s.entries.size());
  s.slew_start = s.slew;
  s.slew_offset.assign(count, {0.0f, 0.0f, 0.0f, 0.0f});
  s.load.assign(count, {0.0f, 0.0f, 0.0f, 0.0f});
  s.load_extra.assign(count, {0.0f, 0.0f, 0.0f, 0.0f});

  // LOADS
  int corner = d.cornerOf(scene);
  computeLoads(scene);
  for (size_t net = 0; net < d.nets.size(); net++) {
    const Net &entry = d.nets[net];
    if (entry.driver < 0)
      continue;
    // What OpenSTA counts as pin load beyond the cell pins (set_load on
    // ports) is kept as a constant.
    float mine = std::max(s.load[entry.driver][Rise * 2 + Late], s.load[entry.driver][Fall * 2 + Late]);
    float wire = std::isnan(entry.wire_cap[corner]) ? 0.0f : entry.wire_cap[corner];
    float theirs = std::isnan(entry.pin_cap[corner]) ? mine - wire : entry.pin_cap[corner];
    float extra = theirs - (mine - wire);
    if (extra > 1e-3f)
      for (int i = 0; i < 4; i++) {
        s.load_extra[entry.driver][i] = extra;
        s.load[entry.driver][i] += extra;
      }
  }

  computeOffsets(scene);

  // CHECKS
  s.checks.resize(data.checks.size());
  std::vector<std::vector<int>> checks_by_pin(count);
  for (size_t row = 0; row < data.checks.size(); row++) {
    const CheckRow &check = data.checks[row];
    CheckState &state = s.checks[row];
    state.floor = std::min(check.slack, static_cast<float>(margins_.swap));
    state.entry = entryOf(scene, check.pin, check.tag);
    if (state.entry < 0) {
      // The worst arrival at the pin stands in for a tag with no timing row.
      float worst_value = NAN;
      for (int e = s.entry_begin[check.pin]; e < s.entry_begin[check.pin + 1]; e++) {
        float value = s.entries[e].start[check.rf][check.el];
        if (!std::isnan(value) && (std::isnan(worst_value) || worse(check.el, value, worst_value))) {
          worst_value = value;
          state.entry = e;
        }
      }
    }
    state.exported_slack = check.slack;
    state.start_slack = check.slack;
    if (state.entry >= 0) {
      const TagEntry &entry = s.entries[state.entry];
      float arrival = entry.start[check.rf][check.el];
      float required = entry.required[check.rf][check.el];
      if (!std::isnan(arrival) && !std::isnan(required)) {
        float paired = check.el == Late ? required - arrival : arrival - required;
        if (paired < state.start_slack)
          state.start_slack = paired;
      }
    }
    state.data_slew_start = s.slew[check.pin][check.rf * 2 + check.el];
    checks_by_pin[check.pin].push_back(static_cast<int>(row));

    const Pin &pin = d.pins[check.pin];
    if (pin.inst >= 0) {
      const LibertyCell *cell = d.cell(pin.inst, corner);
      int port = cell ? cell->findPin(pin.port) : -1;
      if (port >= 0) {
        bool late = check.el == Late;
        for (int arc : cell->pins[port].arcs_to) {
          TimingType type = cell->arcs[arc].type;
          if ((late && isSetupCheck(type)) || (!late && isHoldCheck(type))) {
            for (int other : d.instances[pin.inst].pins)
              if (d.pins[other].port == cell->pins[cell->arcs[arc].from_pin].name) {
                state.clock_pin = other;
                state.arc = arc;
              }
            if (state.arc >= 0)
              break;
          }
        }
      }
    }
  }
  s.check_begin.assign(count + 1, 0);
  s.check_list.clear();
  for (size_t pin = 0; pin < count; pin++) {
    s.check_begin[pin] = static_cast<int>(s.check_list.size());
    s.check_list.insert(s.check_list.end(), checks_by_pin[pin].begin(), checks_by_pin[pin].end());
  }
  s.check_begin[count] = static_cast<int>(s.check_list.size());

  // LIMITS
  s.limit.assign(count, {NAN, NAN, NAN});
  s.value_start.assign(count, {NAN, NAN, NAN});
  s.value_model_start.assign(count, {NAN, NAN, NAN});
  for (const LimitRow &row : data.limits) {
    int kind = static_cast<int>(row.kind);
    s.limit[row.pin][kind] = row.limit;
    s.value_start[row.pin][kind] = row.value;
  }
  for (size_t pin = 0; pin < count; pin++) {
    s.value_model_start[pin][0] = std::max(s.slew[pin][Rise * 2 + Late], s.slew[pin][Fall * 2 + Late]);
    s.value_model_start[pin][1] = std::max(s.load[pin][Rise * 2 + Late], s.load[pin][Fall * 2 + Late]);
    int net = d.pins[pin].net;
    s.value_model_start[pin][2] = net >= 0 && d.nets[net].driver == static_cast<int>(pin)
      ? static_cast<float>(d.nets[net].loads.size()) : 0.0f;
  }
  computeBounds(scene);
}

void Timer::computeLoads(int scene)
{
  const Design &d = design_;
  SceneTiming &s = scenes_[scene];
  int corner = d.cornerOf(scene);
  for (size_t net = 0; net < d.nets.size(); net++) {
    const Net &entry = d.nets[net];
    if (entry.driver < 0)
      continue;
    float late = wireCap(corner, static_cast<int>(net), Late);
    float early = wireCap(corner, static_cast<int>(net), Early);
    std::array<float, 4> load{late, early, late, early};
    for (int pin : entry.loads) {
      int inst = d.pins[pin].inst;
      if (inst < 0)
        continue;
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++)
          load[rf * 2 + el] += d.pinCapacitance(pin, d.instances[inst].master, corner, rf, el);
    }
    for (int i = 0; i < 4; i++)
      load[i] += s.load_extra[entry.driver][i];
    s.load[entry.driver] = load;
  }
}

float Timer::wireCap(int corner, int net, int el) const
{
  const Net &entry = design_.nets[net];
  float wire = std::isnan(entry.wire_cap[corner]) ? 0.0f : entry.wire_cap[corner];
  if (el == Early && !early_wire_.empty() && !std::isnan(early_wire_[corner][net]))
    return std::min(wire, early_wire_[corner][net]);
  return wire;
}

// WIRE FLOOR

// Half-perimeter of a net's pins, from the instance origins.
float Timer::mergedSpan(int driver, const std::vector<int> &loads) const
{
  const Design &d = design_;
  float low_x = INFINITY, high_x = -INFINITY, low_y = INFINITY, high_y = -INFINITY;
  auto add = [&](int pin) {
    int inst = d.pins[pin].inst;
    if (inst < 0)
      return;
    low_x = std::min(low_x, d.instances[inst].x);
    high_x = std::max(high_x, d.instances[inst].x);
    low_y = std::min(low_y, d.instances[inst].y);
    high_y = std::max(high_y, d.instances[inst].y);
  };
  add(driver);
  for (int load : loads)
    add(load);
  if (low_x > high_x)
    return 0.0f;
  return high_x - low_x + high_y - low_y;
}

// A rerouted net can come out much shorter than the pieces it replaces, and
// hold is broken by a short wire, not a long one. The least capacitance per
// um of span is taken from the block's own routed nets: the 0.1st percentile
// over nets that span at least twice the allowance, with the allowance taken
// off the span because pins lie up to a cell's width from the origin. Macros
// and ports are left out. The median per um of the whole span is kept as
// well, for the late estimate.
void Timer::computeWireFloors()
{
  const Design &d = design_;
  wire_floor_.assign(d.corners.size(), 0.0f);
  wire_typical_.assign(d.corners.size(), 0.0f);
  early_wire_.assign(d.corners.size(), std::vector<float>(d.nets.size(), NAN));
  for (size_t corner = 0; corner < d.corners.size(); corner++) {
    std::vector<float> ratios, typical;
    for (const Net &net : d.nets) {
      if (net.driver < 0 || net.loads.empty() || net.clock || std::isnan(net.wire_cap[corner]))
        continue;
      bool plain = true;
      for (int pin : net.loads)
        if (d.pins[pin].inst < 0 || (d.instances[d.pins[pin].inst].flags & FlagMacro))
          plain = false;
      int inst = d.pins[net.driver].inst;
      if (!plain || inst < 0 || (d.instances[inst].flags & FlagMacro))
        continue;
      float span = mergedSpan(net.driver, net.loads);
      if (span >= 2.0f * SpanAllowance) {
        ratios.push_back(net.wire_cap[corner] / (span - SpanAllowance));
        typical.push_back(net.wire_cap[corner] / span);
      }
    }
    // Too few nets to trust a percentile: no wire at all early, the sum of
    // the pieces late.
    if (ratios.size() < 100)
      continue;
    size_t index = ratios.size() / 1000;
    std::nth_element(ratios.begin(), ratios.begin() + static_cast<long>(index), ratios.end());
    wire_floor_[corner] = std::max(0.0f, ratios[index]);
    index = typical.size() / 2;
    std::nth_element(typical.begin(), typical.begin() + static_cast<long>(index), typical.end());
    wire_typical_[corner] = typical[index];
  }
}

// MODEL

int Timer::masterOf(int inst, const Overlay *overlay) const
{
  if (overlay && inst == overlay->inst && overlay->master >= 0)
    return overlay->master;
  return design_.instances[inst].master;
}

const float *Timer::slewOf(int scene, int pin, const Overlay *overlay) const
{
  if (overlay) {
    const Overlay::Values *values = overlay->find(pin);
    if (values && values->computed)
      return values->slew;
  }
  return scenes_[scene].slew[pin].data();
}

float Timer::arrivalOf(int scene, int pin, int entry, int rf, int el, const Overlay *overlay) const
{
  if (overlay) {
    const Overlay::Values *values = overlay->find(pin);
    if (values && values->computed && values->arrival_base >= 0) {
      int local = entry - scenes_[scene].entry_begin[pin];
      return overlay->arrivals[values->arrival_base + local * 4 + rf * 2 + el];
    }
  }
  return scenes_[scene].entries[entry].arrival[rf][el];
}

void Timer::loadOf(int scene, int pin, const Overlay *overlay, float load[4]) const
{
  if (overlay) {
    const Overlay::Values *values = overlay->find(pin);
    if (values && values->has_load) {
      std::copy(values->load, values->load + 4, load);
      return;
    }
  }
  const auto &committed = scenes_[scene].load[pin];
  std::copy(committed.begin(), committed.end(), load);
}

int Timer::entryOf(int scene, int pin, int tag) const
{
  const SceneTiming &s = scenes_[scene];
  for (int e = s.entry_begin[pin]; e < s.entry_begin[pin + 1]; e++)
    if (s.entries[e].tag == tag)
      return e;
  return -1;
}

// Delay and slew of every arc from one pin to another for one analysis,
// [rf_in][rf_out], merged over parallel arcs as OpenSTA merges them.
void Timer::modelArc(int scene, int master, int from_pin, int to_pin, int el, const float *in_slew,
                     const float *load, float delay[2][2], float slew[2][2], bool present[2][2]) const
{
  const Design &d = design_;
  for (int a = 0; a < 2; a++)
    for (int b = 0; b < 2; b++)
      present[a][b] = false;
  const LibertyCell *cell = d.cellOfMaster(master, d.cornerOf(scene));
  if (!cell)
    return;
  int from = cell->findPin(d.pins[from_pin].port);
  int to = cell->findPin(d.pins[to_pin].port);
  if (from < 0 || to < 0)
    return;
  float derate = d.scenes[scene].cell_derate[el];
  for (int index : cell->pins[to].arcs_to) {
    const TimingArc &arc = cell->arcs[index];
    if (arc.from_pin != from || isCheck(arc.type) || arc.type == TimingType::Other)
      continue;
    for (int rf_out = 0; rf_out < 2; rf_out++) {
      const Table &delay_table = rf_out == Rise ? arc.cell_rise : arc.cell_fall;
      const Table &slew_table = rf_out == Rise ? arc.rise_transition : arc.fall_transition;
      if (!delay_table.exists())
        continue;
      for (int rf_in = 0; rf_in < 2; rf_in++) {
        bool allowed;
        if (arc.type == TimingType::RisingEdge)
          allowed = rf_in == Rise;
        else if (arc.type == TimingType::FallingEdge)
          allowed = rf_in == Fall;
        else if (arc.sense == TimingSense::PositiveUnate)
          allowed = rf_in == rf_out;
        else if (arc.sense == TimingSense::NegativeUnate)
          allowed = rf_in != rf_out;
        else
          allowed = true;
        if (!allowed)
          continue;
        float value = delay_table.gateValue(in_slew[rf_in], load[rf_out]) * derate;
        float transition = slew_table.exists()
          ? std::max(0.0f, slew_table.gateValue(in_slew[rf_in], load[rf_out])) : 0.0f;
        if (!present[rf_in][rf_out]) {
          delay[rf_in][rf_out] = value;
          slew[rf_in][rf_out] = transition;
          present[rf_in][rf_out] = true;
        }
        else {
          delay[rf_in][rf_out] = el == Late ? std::max(delay[rf_in][rf_out], value)
                                            : std::min(delay[rf_in][rf_out], value);
          slew[rf_in][rf_out] = el == Late ? std::max(slew[rf_in][rf_out], transition)
                                           : std::min(slew[rf_in][rf_out], transition);
        }
      }
    }
  }
}

// New slew and arrivals of one pin from its fan-in. arrivals holds four
// values (rf, el) for each of the pin's entries. Without offsets the raw
// model values come back, which is how the offsets are found.
void Timer::computePin(int scene, int pin, const Overlay *overlay, float slew[4], float *arrivals,
                       bool use_offsets) const
{
  const Design &d = design_;
  const SceneTiming &s = scenes_[scene];
  int begin = s.entry_begin[pin];
  int end = s.entry_begin[pin + 1];
  const Pin &entry = d.pins[pin];

  // Start from the committed values; anything the model cannot reach stays.
  const float *current_slew = slewOf(scene, pin, overlay);
  std::copy(current_slew, current_slew + 4, slew);
  for (int e = begin; e < end; e++)
    for (int rf = 0; rf < 2; rf++)
      for (int el = 0; el < 2; el++)
        arrivals[(e - begin) * 4 + rf * 2 + el] = arrivalOf(scene, pin, e, rf, el, overlay);

  bool is_load = !(entry.inst >= 0 ? entry.dir != SignalDirection::In : entry.dir != SignalDirection::Out);
  if (is_load) {
    const Overlay::Rewire *rewire = overlay ? overlay->rewire(pin) : nullptr;
    int driver = rewire ? rewire->driver : wire_driver_[pin];
    if (driver < 0)
      return;
    const float *driver_slew = slewOf(scene, driver, overlay);
    for (int i = 0; i < 4; i++) {
      float value = driver_slew[i];
      if (use_offsets && !(rewire && i % 2 == Early)) {
        value += s.slew_offset[pin][i];
        if (rewire)
          value += (rewire->via >= 0 ? s.slew_offset[rewire->via][i] : 0.0f) + rewire->extra;
      }
      slew[i] = value;
    }
    for (int e = begin; e < end; e++) {
      const TagEntry &tag_entry = s.entries[e];
      int source = entryOf(scene, driver, tag_entry.tag);
      int via = rewire && rewire->via >= 0 ? entryOf(scene, rewire->via, tag_entry.tag) : -1;
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++) {
          float value;
          if (source >= 0)
            value = arrivalOf(scene, driver, source, rf, el, overlay);
          else {
            // A tag the driver does not carry: follow its worst arrival.
            value = NAN;
            for (int x = s.entry_begin[driver]; x < s.entry_begin[driver + 1]; x++) {
              float candidate = arrivalOf(scene, driver, x, rf, el, overlay);
              if (!std::isnan(candidate) && (std::isnan(value) || worse(el, candidate, value)))
                value = candidate;
            }
          }
          if (std::isnan(value))
            continue;
          if (use_offsets) {
            float offset = tag_entry.offset[rf][el];
            if (std::isnan(offset))
              continue;
            if (rewire && el == Early)
              offset = 0.0f;
            else if (rewire) {
              float via_offset = via >= 0 ? s.entries[via].offset[rf][el] : 0.0f;
              offset += (std::isnan(via_offset) ? 0.0f : via_offset)
                + rewire->extra * d.scenes[scene].net_derate[el];
            }
            value += offset;
          }
          arrivals[(e - begin) * 4 + rf * 2 + el] = value;
        }
    }
    return;
  }

  // CELL OUTPUT
  int inst = entry.inst;
  if (inst < 0)
    return;
  int master = masterOf(inst, overlay);
  float load[4];
  loadOf(scene, pin, overlay, load);
  float best[64][2][2];
  bool seen[64][2][2] = {};
  int count = std::min(end - begin, 64);
  float best_slew[2][2];
  bool slew_seen[2][2] = {};

  for (int input : fanin_[pin]) {
    const float *in_slew_all = slewOf(scene, input, overlay);
    for (int el = 0; el < 2; el++) {
      float in_slew[2] = {in_slew_all[Rise * 2 + el], in_slew_all[Fall * 2 + el]};
      float out_load[2] = {load[Rise * 2 + el], load[Fall * 2 + el]};
      float delay[2][2], transition[2][2];
      bool present[2][2];
      modelArc(scene, master, input, pin, el, in_slew, out_load, delay, transition, present);
      for (int rf_in = 0; rf_in < 2; rf_in++)
        for (int rf_out = 0; rf_out < 2; rf_out++) {
          if (!present[rf_in][rf_out])
            continue;
          float value = transition[rf_in][rf_out];
          if (!slew_seen[rf_out][el] || worse(el, value, best_slew[rf_out][el])) {
            best_slew[rf_out][el] = value;
            slew_seen[rf_out][el] = true;
          }
          for (int e = 0; e < count; e++) {
            const TagEntry &tag_entry = s.entries[begin + e];
            float arrival = NAN;
            int source = tag_entry.fallback ? -1 : entryOf(scene, input, tag_entry.tag);
            if (source >= 0)
              arrival = arrivalOf(scene, input, source, rf_in, el, overlay);
            else if (tag_entry.fallback) {
              for (int x = s.entry_begin[input]; x < s.entry_begin[input + 1]; x++) {
                float candidate = arrivalOf(scene, input, x, rf_in, el, overlay);
                if (!std::isnan(candidate) && (std::isnan(arrival) || worse(el, candidate, arrival)))
                  arrival = candidate;
              }
            }
            if (std::isnan(arrival))
              continue;
            float candidate = arrival + delay[rf_in][rf_out];
            if (!seen[e][rf_out][el] || worse(el, candidate, best[e][rf_out][el])) {
              best[e][rf_out][el] = candidate;
              seen[e][rf_out][el] = true;
            }
          }
        }
    }
  }
  for (int rf = 0; rf < 2; rf++)
    for (int el = 0; el < 2; el++)
      if (slew_seen[rf][el])
        slew[rf * 2 + el] = best_slew[rf][el] + (use_offsets ? s.slew_offset[pin][rf * 2 + el] : 0.0f);
  for (int e = 0; e < count; e++) {
    const TagEntry &tag_entry = s.entries[begin + e];
    for (int rf = 0; rf < 2; rf++)
      for (int el = 0; el < 2; el++) {
        if (!seen[e][rf][el])
          continue;
        if (!use_offsets)
          arrivals[e * 4 + rf * 2 + el] = best[e][rf][el];
        else if (!std::isnan(tag_entry.offset[rf][el]))
          arrivals[e * 4 + rf * 2 + el] = best[e][rf][el] + tag_entry.offset[rf][el];
      }
  }
}

void Timer::computeOffsets(int scene)
{
  SceneTiming &s = scenes_[scene];
  std::vector<float> arrivals;
  float slew[4];
  for (int pin : order_) {
    if (fixed_[pin])
      continue;
    int begin = s.entry_begin[pin];
    int end = s.entry_begin[pin + 1];

    // Tags that no fan-in pin carries are taken from all of them.
    for (int e = begin; e < end; e++) {
      bool matched = false;
      for (int input : fanin_[pin])
        if (entryOf(scene, input, s.entries[e].tag) >= 0)
          matched = true;
      s.entries[e].fallback = !matched;
    }
    arrivals.assign(static_cast<size_t>(end - begin) * 4, NAN);
    // Raw model values: offsets are zero while computing them.
    for (int e = begin; e < end; e++)
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++)
          s.entries[e].offset[rf][el] = 0.0f;
    std::array<float, 4> saved_offset = s.slew_offset[pin];
    s.slew_offset[pin] = {0.0f, 0.0f, 0.0f, 0.0f};
    computePin(scene, pin, nullptr, slew, arrivals.data(), true);
    s.slew_offset[pin] = saved_offset;
    for (int i = 0; i < 4; i++)
      s.slew_offset[pin][i] = s.slew_start[pin][i] - slew[i];
    for (int e = begin; e < end; e++)
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++) {
          float model = arrivals[(e - begin) * 4 + rf * 2 + el];
          float start = s.entries[e].start[rf][el];
          // A model value equal to the held start means no fan-in reached it.
          s.entries[e].offset[rf][el] = std::isnan(start) || std::isnan(model) ? NAN : start - model;
        }
  }
}

// BOUNDS

// Latest (late) or earliest (early) arrival each entry may take so that
// every check downstream keeps its floor.
bool Timer::computeBound(int scene, int pin)
{
  const Design &d = design_;
  SceneTiming &s = scenes_[scene];
  int begin = s.entry_begin[pin];
  int end = s.entry_begin[pin + 1];
  if (begin == end)
    return false;
  float bound[64][2][2][2];  // entry, rf, el, physical
  int count = std::min(end - begin, 64);
  for (int e = 0; e < count; e++)
    for (int rf = 0; rf < 2; rf++)
      for (int el = 0; el < 2; el++)
        for (int p = 0; p < 2; p++)
          bound[e][rf][el][p] = el == Late ? Infinity : -Infinity;
  auto tighten = [&](int e, int rf, int el, int physical, float value) {
    float &slot = bound[e][rf][el][physical];
    slot = el == Late ? std::min(slot, value) : std::max(slot, value);
  };

  // Own checks
  for (int c = s.check_begin[pin]; c < s.check_begin[pin + 1]; c++) {
    int row = s.check_list[c];
    const CheckState &check = s.checks[row];
    const CheckRow &data = d.scene_data[scene].checks[row];
    if (check.entry < 0)
      continue;
    int e = check.entry - begin;
    if (e < 0 || e >= count)
      continue;
    float start = s.entries[check.entry].start[data.rf][data.el];
    if (std::isnan(start) || std::isnan(check.start_slack))
      continue;
    bool late = data.el == Late;
    for (int physical = 0; physical < 2; physical++) {
      float margin = physical ? static_cast<float>(late ? margins_.route_setup : margins_.route_hold) : 0.0f;
      float floor = check.floor + margin;
      float value = late ? start + check.start_slack - floor - check.delta_check
                         : start - check.start_slack + floor + check.delta_check;
      tighten(e, data.rf, data.el, physical, value);
    }
  }

  // Path floors: every pin keeps, for each tag, the lesser of its slack in
  // the export and the swap margin (plus the route margin for physical
  // changes), so a path that is already tight is not slowed even where its
  // endpoint's worst path is tighter still.
  if (pin_floors_)
    for (int e = 0; e < count; e++) {
      const TagEntry &entry = s.entries[begin + e];
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++)
          for (int physical = 0; physical < 2; physical++) {
            float value = pinFloorBound(entry, rf, el, physical != 0);
            if (!std::isnan(value))
              tighten(e, rf, el, physical, value);
          }
    }

  // Fan-out
  for (int next : fanout_[pin]) {
    if (fixed_[next])
      continue;
    int next_begin = s.entry_begin[next];
    int next_end = s.entry_begin[next + 1];
    bool is_wire = wire_driver_[next] == pin;
    if (is_wire) {
      for (int x = next_begin; x < next_end; x++) {
        const TagEntry &out = s.entries[x];
        for (int e = 0; e < count; e++) {
          if (!out.fallback && s.entries[begin + e].tag != out.tag)
            continue;
          for (int rf = 0; rf < 2; rf++)
            for (int el = 0; el < 2; el++) {
              if (std::isnan(out.offset[rf][el]))
                continue;
              tighten(e, rf, el, 0, out.bound[rf][el] - out.offset[rf][el]);
              tighten(e, rf, el, 1, out.bound_physical[rf][el] - out.offset[rf][el]);
            }
        }
      }
      continue;
    }
    int inst = d.pins[next].inst;
    if (inst < 0 || !alive_[inst])
      continue;
    float load[4];
    loadOf(scene, next, nullptr, load);
    const float *in_slew_all = s.slew[pin].data();
    for (int el = 0; el < 2; el++) {
      float in_slew[2] = {in_slew_all[Rise * 2 + el], in_slew_all[Fall * 2 + el]};
      float out_load[2] = {load[Rise * 2 + el], load[Fall * 2 + el]};
      float delay[2][2], transition[2][2];
      bool present[2][2];
      modelArc(scene, d.instances[inst].master, pin, next, el, in_slew, out_load, delay, transition, present);
      for (int x = next_begin; x < next_end; x++) {
        const TagEntry &out = s.entries[x];
        for (int e = 0; e < count; e++) {
          if (!out.fallback && s.entries[begin + e].tag != out.tag)
            continue;
          for (int rf_in = 0; rf_in < 2; rf_in++)
            for (int rf_out = 0; rf_out < 2; rf_out++) {
              if (!present[rf_in][rf_out] || std::isnan(out.offset[rf_out][el]))
                continue;
              float shift = delay[rf_in][rf_out] + out.offset[rf_out][el];
              tighten(e, rf_in, el, 0, out.bound[rf_out][el] - shift);
              tighten(e, rf_in, el, 1, out.bound_physical[rf_out][el] - shift);
            }
        }
      }
    }
  }

  bool changed = false;
  for (int e = 0; e < count; e++) {
    TagEntry &entry = s.entries[begin + e];
    for (int rf = 0; rf < 2; rf++)
      for (int el = 0; el < 2; el++) {
        float swap = bound[e][rf][el][0];
        float physical = bound[e][rf][el][1];
        if (std::fabs(swap - entry.bound[rf][el]) > CommitEpsilon
            || std::fabs(physical - entry.bound_physical[rf][el]) > CommitEpsilon
            || (std::isinf(swap) != std::isinf(entry.bound[rf][el])))
          changed = true;
        entry.bound[rf][el] = swap;
        entry.bound_physical[rf][el] = physical;
      }
  }
  return changed;
}

float Timer::pinFloorBound(const TagEntry &entry, int rf, int el, bool physical) const
{
  float start = entry.floor_base[rf][el];
  float required = entry.required[rf][el];
  if (std::isnan(start) || std::isnan(required) || std::isinf(required))
    return NAN;
  bool late = el == Late;
  float slack = late ? required - start : start - required;
  float floor = std::min(slack, static_cast<float>(margins_.swap));
  float margin = physical ? static_cast<float>(late ? margins_.route_setup : margins_.route_hold) : 0.0f;
  return late ? start + slack - floor - margin : start - slack + floor + margin;
}

int Timer::pinFloorViolations(bool physical) const
{
  if (!pin_floors_)
    return 0;
  int count = 0;
  for (const SceneTiming &s : scenes_)
    for (const TagEntry &entry : s.entries)
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++) {
          float bound = pinFloorBound(entry, rf, el, physical);
          float value = entry.arrival[rf][el];
          if (std::isnan(bound) || std::isnan(value))
            continue;
          // A pin that the export already leaves past its bound (physical
          // margin) counts only where it got worse.
          float start = entry.floor_base[rf][el];
          float limit = el == Late ? std::max(bound, start) : std::min(bound, start);
          if (el == Late ? value > limit + 10 * Tolerance : value < limit - 10 * Tolerance)
            count++;
        }
  return count;
}

void Timer::rebasePinFloors()
{
  for (SceneTiming &s : scenes_)
    for (TagEntry &entry : s.entries)
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++) {
          float value = entry.arrival[rf][el];
          float &base = entry.floor_base[rf][el];
          if (std::isnan(value) || std::isnan(base))
            continue;
          base = el == Late ? std::min(base, value) : std::max(base, value);
        }
}

void Timer::computeBounds(int scene)
{
  for (auto it = order_.rbegin(); it != order_.rend(); ++it)
    computeBound(scene, *it);
}

void Timer::updateBounds(int scene, const std::vector<int> &seeds)
{
  std::vector<std::pair<int, int>> heap;
  std::vector<uint8_t> queued(design_.pins.size(), 0);
  auto push = [&](int pin) {
    if (queued[pin])
      return;
    queued[pin] = 1;
    heap.emplace_back(level_[pin], pin);
    std::push_heap(heap.begin(), heap.end());
  };
  for (int pin : seeds)
    push(pin);
  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end());
    int pin = heap.back().second;
    heap.pop_back();
    queued[pin] = 0;
    if (computeBound(scene, pin))
      for (int previous : fanin_[pin])
        push(previous);
  }
}

void Timer::setFloors(const std::vector<std::vector<float>> &floors)
{
  for (size_t scene = 0; scene < scenes_.size(); scene++)
    for (size_t row = 0; row < scenes_[scene].checks.size(); row++)
      scenes_[scene].checks[row].floor = floors[scene][row];
  pool_.forEach(scenes_.size(), [&](size_t scene, int) { computeBounds(static_cast<int>(scene)); }, 1);
}

// CHECKS

float Timer::checkDelta(int scene, int row, const Overlay *overlay) const
{
  const Design &d = design_;
  const SceneTiming &s = scenes_[scene];
  const CheckState &check = s.checks[row];
  const CheckRow &data = d.scene_data[scene].checks[row];
  if (check.arc < 0 || check.clock_pin < 0)
    return 0.0f;
  int inst = d.pins[data.pin].inst;
  const LibertyCell *cell = d.cellOfMaster(masterOf(inst, overlay), d.cornerOf(scene));
  if (!cell || check.arc >= static_cast<int>(cell->arcs.size()))
    return 0.0f;
  const TimingArc &arc = cell->arcs[check.arc];
  const Table &table = data.rf == Rise ? arc.rise_constraint : arc.fall_constraint;
  if (!table.exists())
    return 0.0f;
  bool rising = arc.type == TimingType::SetupRising || arc.type == TimingType::HoldRising
    || arc.type == TimingType::RecoveryRising || arc.type == TimingType::RemovalRising;
  float clock_slew = slewOf(scene, check.clock_pin, overlay)[(rising ? Rise : Fall) * 2 + data.el];
  float data_slew = slewOf(scene, data.pin, overlay)[data.rf * 2 + data.el];
  return table.checkValue(clock_slew, data_slew) - table.checkValue(clock_slew, check.data_slew_start);
}

double Timer::slack(int scene, int row) const
{
  const SceneTiming &s = scenes_[scene];
  const CheckState &check = s.checks[row];
  const CheckRow &data = design_.scene_data[scene].checks[row];
  if (check.entry < 0)
    return check.start_slack;
  const TagEntry &entry = s.entries[check.entry];
  float shift = entry.arrival[data.rf][data.el] - entry.start[data.rf][data.el];
  if (std::isnan(shift))
    shift = 0.0f;
  float value = data.el == Late ? check.exported_slack - shift : check.exported_slack + shift;
  float required = entry.required[data.rf][data.el];
  float arrival = entry.arrival[data.rf][data.el];
  if (!std::isnan(required) && !std::isnan(arrival))
    value = std::min(value, data.el == Late ? required - arrival : arrival - required);
  return value - check.delta_check;
}

bool Timer::holds(int scene, int row, bool physical) const
{
  const CheckState &check = scenes_[scene].checks[row];
  bool late = design_.scene_data[scene].checks[row].el == Late;
  double margin = physical ? (late ? margins_.route_setup : margins_.route_hold) : 0.0;
  return slack(scene, row) >= check.floor + margin - Tolerance;
}

// FULL RETIME

void Timer::forwardAll(int scene)
{
  SceneTiming &s = scenes_[scene];
  std::vector<float> arrivals;
  float slew[4];
  for (int pin : order_) {
    if (fixed_[pin])
      continue;
    int inst = design_.pins[pin].inst;
    if (inst >= 0 && !alive_[inst])
      continue;
    int begin = s.entry_begin[pin];
    int end = s.entry_begin[pin + 1];
    arrivals.assign(static_cast<size_t>(end - begin) * 4, NAN);
    computePin(scene, pin, nullptr, slew, arrivals.data(), true);
    for (int i = 0; i < 4; i++)
      s.slew[pin][i] = slew[i];
    for (int e = begin; e < end; e++)
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++)
          s.entries[e].arrival[rf][el] = arrivals[(e - begin) * 4 + rf * 2 + el];
  }
  for (size_t row = 0; row < s.checks.size(); row++)
    s.checks[row].delta_check = checkDelta(scene, static_cast<int>(row), nullptr);
}

void Timer::fullRetime()
{
  pool_.forEach(scenes_.size(), [&](size_t scene, int) {
    computeLoads(static_cast<int>(scene));
    forwardAll(static_cast<int>(scene));
    computeBounds(static_cast<int>(scene));
  }, 1);
}

// ELECTRICAL

float Timer::limitOf(int scene, int pin, int kind, const Overlay *overlay) const
{
  const Design &d = design_;
  float limit = scenes_[scene].limit[pin][kind];
  int inst = d.pins[pin].inst;
  if (kind == 2 || inst < 0)
    return limit;
  // The new master's own Liberty limit may be tighter.
  const LibertyCell *cell = d.cellOfMaster(masterOf(inst, overlay), d.cornerOf(scene));
  const LibertyPin *port = cell ? cell->pin(d.pins[pin].port) : nullptr;
  if (port) {
    float own = kind == 0 ? port->max_transition : port->max_capacitance;
    if (!std::isnan(own))
      limit = std::isnan(limit) ? own : std::min(limit, own);
  }
  return limit;
}

float Timer::capacitanceValue(int scene, int pin, const float load[4]) const
{
  const SceneTiming &s = scenes_[scene];
  float model = std::max(load[Rise * 2 + Late], load[Fall * 2 + Late]);
  float start = s.value_start[pin][1];
  if (std::isnan(start))
    return model;
  return start + (model - s.value_model_start[pin][1]);
}

// A pin over a limit, or within the electrical margin of it, at the start
// has no room for the reroute of its net, whose wire is only estimated.
bool Timer::routeExposed(int scene, int inst, Violation &violation) const
{
  const Design &d = design_;
  const SceneTiming &s = scenes_[scene];
  float margin = static_cast<float>(margins_.electrical);
  auto exposed = [&](int pin) {
    for (int kind = 0; kind < 2; kind++) {
      float limit = s.limit[pin][kind];
      float start = s.value_start[pin][kind];
      if (!std::isnan(limit) && !std::isnan(start) && start >= limit * (1.0f - margin) - Tolerance) {
        violation = {scene, pin, -1, 0, Late, kind};
        return true;
      }
    }
    return false;
  };
  for (int own : d.instances[inst].pins) {
    int net = d.pins[own].net;
    if (net < 0)
      continue;
    const Net &entry = d.nets[net];
    if (entry.driver >= 0 && exposed(entry.driver))
      return true;
    for (int load : entry.loads)
      if (exposed(load))
        return true;
  }
  return false;
}

bool Timer::slewTight(int scene, int pin) const
{
  float limit = scenes_[scene].limit[pin][0];
  if (std::isnan(limit))
    return false;
  const auto &slew = scenes_[scene].slew[pin];
  float value = std::max(slew[Rise * 2 + Late], slew[Fall * 2 + Late]);
  return value >= limit * (1.0f - static_cast<float>(margins_.electrical)) - 2.0f * SlewEpsilon;
}

// MOVES

void Timer::seedMove(int scene, const Move &move, Overlay &overlay) const
{
  const Design &d = design_;
  const SceneTiming &s = scenes_[scene];
  int corner = d.cornerOf(scene);
  overlay.inst = move.inst;
  overlay.master = move.to;
  overlay.inst2 = move.inst2;
  overlay.removal = isRemoval(move.kind);
  overlay.physical = isPhysical(move.kind);
  const Instance &instance = d.instances[move.inst];

  if (!overlay.removal) {
    // Drivers of the inputs see the new pin capacitance.
    for (int pin : instance.pins) {
      if (d.pins[pin].dir == SignalDirection::Out)
        continue;
      int driver = wire_driver_[pin];
      if (driver < 0)
        continue;
      Overlay::Values &values = overlay.touch(driver);
      if (!values.has_load) {
        loadOf(scene, driver, nullptr, values.load);
        values.has_load = true;
      }
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++)
          values.load[rf * 2 + el] += d.pinCapacitance(pin, move.to, corner, rf, el)
            - d.pinCapacitance(pin, move.from, corner, rf, el);
      if (!fixed_[driver])
        overlay.push(level_[driver], driver);
    }
    for (int pin : instance.pins)
      if (d.pins[pin].dir != SignalDirection::In && !fixed_[pin])
        overlay.push(level_[pin], pin);
    return;
  }

  // REMOVAL
  // The input net's driver takes over the loads of the last output net.
  RemovalShape shape;
  if (!removalShape(move, shape))
    return;
  int driver = shape.driver;
  int input = shape.input;
  const Net &merged = d.nets[shape.output_net];

  Overlay::Values &values = overlay.touch(driver);
  if (!values.has_load) {
    loadOf(scene, driver, nullptr, values.load);
    values.has_load = true;
  }
  const std::array<float, 4> &tree = s.load[shape.output];
  float wire[2];
  mergedWire(corner, shape, wire);
  for (int rf = 0; rf < 2; rf++)
    for (int el = 0; el < 2; el++)
      values.load[rf * 2 + el] += tree[rf * 2 + el] - wireCap(corner, shape.output_net, el)
        - wireCap(corner, shape.input_net, el) + wire[el]
        - d.pinCapacitance(input, instance.master, corner, rf, el);
  overlay.fanout_change.emplace_back(driver, static_cast<int>(merged.loads.size()) - 1);

  // The driver-to-cell wire carries the whole tree (kohm * fF = ps). A load
  // that stays on the driver's net shares at most the lesser of its own
  // path and that one, so the added load is put behind that resistance.
  float added = std::max(0.0f, values.load[Rise * 2 + Late] - s.load[driver][Rise * 2 + Late]);
  for (int load : merged.loads) {
    overlay.addRewire({load, driver, input, shape.resistance * tree[Rise * 2 + Late]});
    if (!fixed_[load])
      overlay.push(level_[load], load);
  }
  for (int load : d.nets[shape.input_net].loads) {
    if (load == input)
      continue;
    float own = load < static_cast<int>(path_resistance_.size()) ? path_resistance_[load] : NAN;
    float shared = std::isnan(own) ? shape.resistance : std::min(own, shape.resistance);
    overlay.addRewire({load, driver, -1, shared * added});
    if (!fixed_[load])
      overlay.push(level_[load], load);
  }
  if (!fixed_[driver])
    overlay.push(level_[driver], driver);
}

bool Timer::removalShape(const Move &move, RemovalShape &shape) const
{
  const Design &d = design_;
  shape = RemovalShape();
  for (int pin : d.instances[move.inst].pins)
    if (d.pins[pin].dir == SignalDirection::In)
      shape.input = pin;
  int last = move.kind == MoveKind::RemovePair ? move.inst2 : move.inst;
  for (int pin : d.instances[last].pins)
    if (d.pins[pin].dir == SignalDirection::Out)
      shape.output = pin;
  if (shape.input < 0 || shape.output < 0)
    return false;
  shape.driver = wire_driver_[shape.input];
  if (shape.driver < 0)
    return false;
  shape.input_net = d.pins[shape.input].net;
  shape.output_net = d.pins[shape.output].net;
  if (shape.input_net < 0 || shape.output_net < 0)
    return false;
  auto resistance = [&](int pin) {
    float value = pin < static_cast<int>(path_resistance_.size()) ? path_resistance_[pin] : 0.0f;
    return std::isnan(value) ? 0.0f : value;
  };
  shape.resistance = resistance(shape.input);
  if (move.kind == MoveKind::RemovePair) {
    for (int pin : d.instances[move.inst].pins)
      if (d.pins[pin].dir == SignalDirection::Out)
        shape.middle_net = d.pins[pin].net;
    for (int pin : d.instances[move.inst2].pins)
      if (d.pins[pin].dir == SignalDirection::In)
        shape.resistance += resistance(pin);
  }
  shape.loads = d.nets[shape.input_net].loads;
  shape.loads.erase(std::remove(shape.loads.begin(), shape.loads.end(), shape.input), shape.loads.end());
  const auto &moved = d.nets[shape.output_net].loads;
  shape.loads.insert(shape.loads.end(), moved.begin(), moved.end());
  return true;
}

// Late: the sum of the pieces' wires, and no less than the merged pins'
// span takes at the block's median capacitance per um, because the reroute
// does not follow the old pieces. Early: what the span needs at the least,
// never more than the sum.
void Timer::mergedWire(int corner, const RemovalShape &shape, float wire[2]) const
{
  float sum = wireCap(corner, shape.input_net, Late) + wireCap(corner, shape.output_net, Late);
  if (shape.middle_net >= 0)
    sum += wireCap(corner, shape.middle_net, Late);
  float span = mergedSpan(shape.driver, shape.loads);
  wire[Late] = std::max(sum, wire_typical_[corner] * span);
  wire[Early] = std::min(sum, wire_floor_[corner] * std::max(0.0f, span - SpanAllowance));
}

bool Timer::propagate(int scene, const Move &move, Overlay &overlay, bool commit, Verdict &verdict) const
{
  const Design &d = design_;
  const SceneTiming &s = scenes_[scene];
  bool physical = isPhysical(move.kind);
  float margin = physical ? static_cast<float>(margins_.electrical) : 0.0f;
  std::vector<float> arrivals;
  float slew[4];
  auto fail = [&](int pin, int tag, int rf, int el, int limit_kind) {
    verdict.ok = false;
    verdict.violation = {scene, pin, tag, rf, el, limit_kind};
  };

  if (physical) {
    for (int gone : {move.inst, move.inst2}) {
      Violation exposed;
      if (gone >= 0 && routeExposed(scene, gone, exposed))
        fail(exposed.pin, -1, 0, Late, exposed.limit_kind);
    }
    if (!verdict.ok && !commit)
      return false;
  }

  // Capacitance and fanout at drivers whose load changed.
  for (const Overlay::Values &values : overlay.values) {
    if (!values.has_load)
      continue;
    int pin = values.pin;
    float limit = limitOf(scene, pin, 1, &overlay);
    if (!std::isnan(limit)) {
      float value = capacitanceValue(scene, pin, values.load);
      float before = capacitanceValue(scene, pin, s.load[pin].data());
      float allowed = limit * (1.0f - margin);
      if (value > allowed + Tolerance && value > before + Tolerance)
        fail(pin, -1, 0, Late, 1);
    }
  }
  // A smaller cell may have a lower capacitance limit on its own output.
  if (!overlay.removal && overlay.inst >= 0) {
    for (int pin : d.instances[overlay.inst].pins) {
      if (d.pins[pin].dir == SignalDirection::In || overlay.find(pin))
        continue;
      float limit = limitOf(scene, pin, 1, &overlay);
      float before_limit = limitOf(scene, pin, 1, nullptr);
      if (std::isnan(limit) || !(limit < before_limit - Tolerance) || std::isnan(s.value_start[pin][1]))
        continue;
      float value = capacitanceValue(scene, pin, s.load[pin].data());
      if (value > limit * (1.0f - margin) + Tolerance)
        fail(pin, -1, 0, Late, 1);
    }
  }
  for (auto &[pin, change] : overlay.fanout_change) {
    if (change > 0 && static_cast<int>(fanout_[pin].size()) + change > MergedLoadLimit)
      fail(pin, -1, 0, Late, 2);
    float limit = s.limit[pin][2];
    float start = s.value_start[pin][2];
    if (std::isnan(limit) || std::isnan(start) || change <= 0)
      continue;
    if (start + change > limit * (1.0f - margin))
      fail(pin, -1, 0, Late, 2);
  }
  if (!verdict.ok && !commit)
    return false;

  while (!overlay.heap.empty()) {
    int pin = overlay.pop();
    int inst = d.pins[pin].inst;
    if (fixed_[pin] || (inst >= 0 && !alive_[inst]))
      continue;
    if (overlay.removal && (inst == overlay.inst || inst == overlay.inst2))
      continue;
    int begin = s.entry_begin[pin];
    int end = s.entry_begin[pin + 1];
    arrivals.assign(static_cast<size_t>(end - begin) * 4, NAN);
    computePin(scene, pin, &overlay, slew, arrivals.data(), true);

    // Compare with the values the pin has now.
    const float *old_slew = slewOf(scene, pin, &overlay);
    float slew_change = 0.0f;
    for (int i = 0; i < 4; i++)
      slew_change = std::max(slew_change, std::fabs(slew[i] - old_slew[i]));
    float arrival_change = 0.0f;
    for (int e = begin; e < end; e++) {
      const TagEntry &entry = s.entries[e];
      for (int rf = 0; rf < 2; rf++)
        for (int el = 0; el < 2; el++) {
          float value = arrivals[(e - begin) * 4 + rf * 2 + el];
          float old = arrivalOf(scene, pin, e, rf, el, &overlay);
          if (std::isnan(value) || std::isnan(old))
            continue;
          arrival_change = std::max(arrival_change, std::fabs(value - old));
          float bound = physical ? entry.bound_physical[rf][el] : entry.bound[rf][el];
          float committed = entry.arrival[rf][el];
          if (worse(el, value, el == Late ? bound + Tolerance : bound - Tolerance)
              && worse(el, value, el == Late ? committed + Tolerance : committed - Tolerance))
            fail(pin, entry.tag, rf, el, -1);
        }
    }

    Overlay::Values &values = overlay.touch(pin);
    if (values.arrival_base < 0) {
      values.arrival_base = static_cast<int>(overlay.arrivals.size());
      overlay.arrivals.resize(overlay.arrivals.size() + static_cast<size_t>(end - begin) * 4);
    }
    std::copy(slew, slew + 4, values.slew);
    std::copy(arrivals.begin(), arrivals.end(), overlay.arrivals.begin() + values.arrival_base);
    values.computed = true;

    // Setup and hold times move with the data slew.
    if (slew_change > 0.0f) {
      for (int c = s.check_begin[pin]; c < s.check_begin[pin + 1]; c++) {
        int row = s.check_list[c];
        const CheckState &check = s.checks[row];
        float delta = checkDelta(scene, row, &overlay);
        float change = delta - check.delta_check;
        if (change <= Tolerance || check.entry < 0)
          continue;
        const CheckRow &data = d.scene_data[scene].checks[row];
        const TagEntry &entry = s.entries[check.entry];
        float bound = physical ? entry.bound_physical[data.rf][data.el] : entry.bound[data.rf][data.el];
        float value = arrivalOf(scene, pin, check.entry, data.rf, data.el, &overlay);
        float room = data.el == Late ? bound - value : value - bound;
        if (room < change - Tolerance)
          fail(pin, data.tag, data.rf, data.el, -1);
      }
      float limit = limitOf(scene, pin, 0, &overlay);
      if (!std::isnan(limit)) {
        float value = std::max(slew[Rise * 2 + Late], slew[Fall * 2 + Late]);
        float before = std::max(old_slew[Rise * 2 + Late], old_slew[Fall * 2 + Late]);
        if (value > limit * (1.0f - margin) + Tolerance && value > before + Tolerance)
          fail(pin, -1, 0, Late, 0);
      }
    }
    if (!verdict.ok && !commit)
      return false;

    bool go_on = commit ? (slew_change > CommitEpsilon || arrival_change > CommitEpsilon)
                        : slew_change > SlewEpsilon;
    // A small slew change still goes on to a pin at its limit, so that many
    // moves cannot each add a little to a slew that is over it.
    bool tight_only = !go_on && !commit && slew_change > CommitEpsilon;
    if (go_on || tight_only)
      for (int next : fanout_[pin])
        if (!fixed_[next] && (go_on || slewTight(scene, next)))
          overlay.push(level_[next], next);
  }
  return verdict.ok;
}

Verdict Timer::evaluate(const Move &move, int worker) const
{
  Verdict verdict;
  Overlay &overlay = *scratch_[worker];
  // Setup at the slow corner refuses most moves, so it goes first.
  std::vector<int> order(scenes_.size());
  for (size_t i = 0; i < order.size(); i++)
    order[i] = static_cast<int>(i);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
    return design_.corners[design_.cornerOf(a)].role == "slow"
      && design_.corners[design_.cornerOf(b)].role != "slow";
  });
  for (int scene : order) {
    overlay.reset(design_.pins.size());
    seedMove(scene, move, overlay);
    if (!propagate(scene, move, overlay, false, verdict))
      return verdict;
  }
  return verdict;
}

void Timer::commit(const Move &move)
{
  Design &d = design_;
  std::vector<std::vector<int>> seeds(scenes_.size());

  pool_.forEach(scenes_.size(), [&](size_t index, int worker) {
    int scene = static_cast<int>(index);
    SceneTiming &s = scenes_[scene];
    Overlay &overlay = *scratch_[worker];
    overlay.reset(d.pins.size());
    seedMove(scene, move, overlay);
    Verdict ignored;
    propagate(scene, move, overlay, true, ignored);

    for (const Overlay::Values &values : overlay.values) {
      int pin = values.pin;
      if (values.has_load)
        for (int i = 0; i < 4; i++)
          s.load[pin][i] = values.load[i];
      if (values.computed) {
        for (int i = 0; i < 4; i++)
          s.slew[pin][i] = values.slew[i];
        int begin = s.entry_begin[pin];
        for (int e = begin; e < s.entry_begin[pin + 1]; e++)
          for (int rf = 0; rf < 2; rf++)
            for (int el = 0; el < 2; el++)
              s.entries[e].arrival[rf][el] = overlay.arrivals[values.arrival_base + (e - begin) * 4 + rf * 2 + el];
      }
      seeds[scene].push_back(pin);
      for (int previous : fanin_[pin])
        seeds[scene].push_back(previous);
    }
    // Loads of the merged net keep the removed wire in their late offsets
    // and have none left early.
    for (const Overlay::Rewire &rewire : overlay.rewires) {
      for (int e = s.entry_begin[rewire.load]; e < s.entry_begin[rewire.load + 1]; e++) {
        int via = rewire.via >= 0 ? entryOf(scene, rewire.via, s.entries[e].tag) : -1;
        for (int rf = 0; rf < 2; rf++) {
          float via_offset = via >= 0 ? s.entries[via].offset[rf][Late] : 0.0f;
          s.entries[e].offset[rf][Late] += (std::isnan(via_offset) ? 0.0f : via_offset)
            + rewire.extra * d.scenes[scene].net_derate[Late];
          if (!std::isnan(s.entries[e].offset[rf][Early]))
            s.entries[e].offset[rf][Early] = 0.0f;
        }
      }
      for (int rf = 0; rf < 2; rf++) {
        int late = rf * 2 + Late;
        s.slew_offset[rewire.load][late] += (rewire.via >= 0 ? s.slew_offset[rewire.via][late] : 0.0f)
          + rewire.extra;
        s.slew_offset[rewire.load][rf * 2 + Early] = 0.0f;
      }
    }
  }, 1);

  // NETLIST
  if (!isRemoval(move.kind)) {
    d.instances[move.inst].master = move.to;
  }
  else {
    RemovalShape shape;
    if (!removalShape(move, shape))
      return;
    int input = shape.input;
    int output = shape.output;
    int driver = shape.driver;
    int input_net = shape.input_net;
    int output_net = shape.output_net;
    std::vector<int> moved = d.nets[output_net].loads;

    // The merged net's wire, late and early, before its pins move over.
    for (size_t corner = 0; corner < d.corners.size(); corner++) {
      float wire[2];
      mergedWire(static_cast<int>(corner), shape, wire);
      d.nets[input_net].wire_cap[corner] = wire[Late];
      early_wire_[corner][input_net] = wire[Early];
    }
    // Later removals further down reach the driver through this wire too.
    if (!path_resistance_.empty())
      for (int load : moved) {
        float own = path_resistance_[load];
        path_resistance_[load] = (std::isnan(own) ? 0.0f : own) + shape.resistance;
      }

    auto &driver_fanout = fanout_[driver];
    driver_fanout.erase(std::remove(driver_fanout.begin(), driver_fanout.end(), input), driver_fanout.end());
    auto &net_loads = d.nets[input_net].loads;
    net_loads.erase(std::remove(net_loads.begin(), net_loads.end(), input), net_loads.end());
    for (int load : moved) {
      wire_driver_[load] = driver;
      fanin_[load].assign(1, driver);
      driver_fanout.push_back(load);
      net_loads.push_back(load);
      d.pins[load].net = input_net;
    }
    for (size_t scene = 0; scene < scenes_.size(); scene++)
      for (int i = 0; i < 4; i++)
        scenes_[scene].load_extra[driver][i] += scenes_[scene].load_extra[output][i];
    d.nets[output_net].loads.clear();
    d.nets[output_net].driver = -1;
    for (int gone : {move.inst, move.inst2}) {
      if (gone < 0)
        continue;
      alive_[gone] = 0;
      d.instances[gone].removed = true;
      for (int pin : d.instances[gone].pins) {
        fixed_[pin] = 1;
        int net = d.pins[pin].net;
        if (net >= 0 && net != output_net && net != input_net) {
          d.nets[net].loads.clear();
          d.nets[net].driver = -1;
        }
        d.pins[pin].net = -1;
        wire_driver_[pin] = -1;
      }
    }
    for (size_t scene = 0; scene < scenes_.size(); scene++)
      scenes_[scene].value_start[driver][2] += static_cast<float>(moved.size()) - 1.0f;
  }

  pool_.forEach(scenes_.size(), [&](size_t index, int) {
    int scene = static_cast<int>(index);
    SceneTiming &s = scenes_[scene];
    for (int pin : seeds[scene])
      for (int c = s.check_begin[pin]; c < s.check_begin[pin + 1]; c++)
        s.checks[s.check_list[c]].delta_check = checkDelta(scene, s.check_list[c], nullptr);
    updateBounds(scene, seeds[scene]);
  }, 1);
}

double Timer::driveResistance(int scene, int driver) const
{
  const Design &d = design_;
  int inst = d.pins[driver].inst;
  if (inst < 0 || fixed_[driver] || !alive_[inst])
    return 0.0;
  const SceneTiming &s = scenes_[scene];
  double worst = 0.0;
  for (int input : fanin_[driver]) {
    float in_slew[2] = {s.slew[input][Rise * 2 + Late], s.slew[input][Fall * 2 + Late]};
    float load[2] = {s.load[driver][Rise * 2 + Late], s.load[driver][Fall * 2 + Late]};
    float more[2] = {load[0] + 1.0f, load[1] + 1.0f};
    float before[2][2], after[2][2], slew[2][2];
    bool present_before[2][2], present_after[2][2];
    modelArc(scene, d.instances[inst].master, input, driver, Late, in_slew, load, before, slew, present_before);
    modelArc(scene, d.instances[inst].master, input, driver, Late, in_slew, more, after, slew, present_after);
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++)
        if (present_before[a][b] && present_after[a][b])
          worst = std::max(worst, static_cast<double>(after[a][b] - before[a][b]));
  }
  return worst;
}

std::vector<Violation> Timer::electricalViolations(bool physical, size_t most) const
{
  std::vector<Violation> found;
  float margin = physical ? static_cast<float>(margins_.electrical) : 0.0f;
  for (size_t scene = 0; scene < scenes_.size() && found.size() < most; scene++) {
    const SceneTiming &s = scenes_[scene];
    for (size_t pin = 0; pin < design_.pins.size() && found.size() < most; pin++) {
      int inst = design_.pins[pin].inst;
      if (inst >= 0 && !alive_[inst])
        continue;
      Violation violation{static_cast<int>(scene), static_cast<int>(pin), -1, 0, Late, -1};
      float slew_limit = limitOf(static_cast<int>(scene), static_cast<int>(pin), 0, nullptr);
      if (!std::isnan(slew_limit)) {
        float value = std::max(s.slew[pin][Rise * 2 + Late], s.slew[pin][Fall * 2 + Late]);
        float start = std::max(s.slew_start[pin][Rise * 2 + Late], s.slew_start[pin][Fall * 2 + Late]);
        bool moved = std::fabs(value - start) > Tolerance;
        if (moved && value > slew_limit * (1.0f - margin) + Tolerance && value > start + Tolerance) {
          violation.limit_kind = 0;
          found.push_back(violation);
          continue;
        }
      }
      float cap_limit = limitOf(static_cast<int>(scene), static_cast<int>(pin), 1, nullptr);
      if (!std::isnan(cap_limit) && !std::isnan(s.value_start[pin][1])) {
        float value = capacitanceValue(static_cast<int>(scene), static_cast<int>(pin), s.load[pin].data());
        float start = s.value_start[pin][1];
        bool moved = std::fabs(value - start) > Tolerance;
        if (moved && value > cap_limit * (1.0f - margin) + Tolerance && value > start + Tolerance) {
          violation.limit_kind = 1;
          found.push_back(violation);
        }
      }
    }
  }
  return found;
}

float Timer::electricalValue(int scene, int pin, int kind) const
{
  const SceneTiming &s = scenes_[scene];
  float start = s.value_start[pin][kind];
  if (kind == 1)
    return capacitanceValue(scene, pin, s.load[pin].data());
  if (kind == 2)
    return std::isnan(start) ? s.value_model_start[pin][2] : start;
  float model = std::max(s.slew[pin][Rise * 2 + Late], s.slew[pin][Fall * 2 + Late]);
  if (std::isnan(start))
    return model;
  return start + (model - s.value_model_start[pin][0]);
}

bool Timer::electricalClean(bool physical) const
{
  return electricalViolations(physical, 1).empty();
}

double Timer::outputDelayChange(const Move &move) const
{
  // Cheap estimate for ranking: the change of the cell's own arc delays
  // at its present input slews and load, worst over scenes.
  const Design &d = design_;
  if (isRemoval(move.kind))
    return 0.0;
  double worst = 0.0;
  for (size_t scene = 0; scene < scenes_.size(); scene++) {
    for (int pin : d.instances[move.inst].pins) {
      if (d.pins[pin].dir == SignalDirection::In)
        continue;
      float load[4];
      loadOf(static_cast<int>(scene), pin, nullptr, load);
      for (int input : fanin_[pin]) {
        const float *in_slew_all = scenes_[scene].slew[input].data();
        float in_slew[2] = {in_slew_all[Rise * 2 + Late], in_slew_all[Fall * 2 + Late]};
        float out_load[2] = {load[Rise * 2 + Late], load[Fall * 2 + Late]};
        float before[2][2], after[2][2], slew[2][2];
        bool present_before[2][2], present_after[2][2];
        modelArc(static_cast<int>(scene), move.from, input, pin, Late, in_slew, out_load, before, slew, present_before);
        modelArc(static_cast<int>(scene), move.to, input, pin, Late, in_slew, out_load, after, slew, present_after);
        for (int a = 0; a < 2; a++)
          for (int b = 0; b < 2; b++)
            if (present_before[a][b] && present_after[a][b])
              worst = std::max(worst, static_cast<double>(after[a][b] - before[a][b]));
      }
    }
  }
  return worst;
}

int Timer::traceCheck(int scene, int pin, int tag, int rf, int el, bool physical) const
{
  const Design &d = design_;
  const SceneTiming &s = scenes_[scene];
  for (int step = 0; step < 10000 && pin >= 0; step++) {
    int entry = entryOf(scene, pin, tag);
    if (entry < 0)
      return -1;
    // An own check that sets the bound ends the trace.
    for (int c = s.check_begin[pin]; c < s.check_begin[pin + 1]; c++) {
      int row = s.check_list[c];
      const CheckRow &data = d.scene_data[scene].checks[row];
      if (s.checks[row].entry == entry && data.rf == rf && data.el == el)
        return row;
    }
    // Otherwise follow the fan-out pin with the tightest bound.
    int next_pin = -1;
    int next_rf = rf;
    float best = el == Late ? Infinity : -Infinity;
    for (int next : fanout_[pin]) {
      int x = entryOf(scene, next, tag);
      if (x < 0 || fixed_[next])
        continue;
      for (int out_rf = 0; out_rf < 2; out_rf++) {
        float value = physical ? s.entries[x].bound_physical[out_rf][el] : s.entries[x].bound[out_rf][el];
        float slack_there = value - s.entries[x].arrival[out_rf][el];
        if (std::isnan(slack_there))
          continue;
        if (el == Late ? slack_there < best : slack_there > best) {
          best = slack_there;
          next_pin = next;
          next_rf = out_rf;
        }
      }
    }
    pin = next_pin;
    rf = next_rf;
  }
  return -1;
}

}  // namespace tympanum
