#include "optimizer.hh"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <numeric>
#include <set>
#include <sstream>
#include <tuple>

#include "parallel.hh"
#include "text_file.hh"

namespace tympanum {

namespace {

constexpr double Tolerance = 1e-3;

bool onClockNet(const Design &design, int inst)
{
  for (int pin : design.instances[inst].pins) {
    int net = design.pins[pin].net;
    if (net >= 0 && design.nets[net].clock)
      return true;
  }
  return false;
}

std::string fixed(double value, int decimals = 3)
{
  char text[64];
  std::snprintf(text, sizeof(text), "%.*f", decimals, value);
  return text;
}

}  // namespace

Optimizer::Optimizer(Design &design, Timer &timer, ThreadPool &pool, const OptimizeOptions &options) :
  design_(design), timer_(timer), pool_(pool), options_(options)
{
}

void Optimizer::note(const std::string &line)
{
  result_.log.push_back(line);
  if (options_.verbose)
    std::printf("tympanum-engine: %s\n", line.c_str());
}

double Optimizer::optionLeakage(int inst, int master) const
{
  const std::vector<int> &options = design_.instances[inst].options;
  for (size_t o = 0; o < options.size() && o < leakage_[inst].size(); o++)
    if (options[o] == master)
      return leakage_[inst][o];
  return design_.instanceLeakage(inst, master);
}

// FLOORS

void Optimizer::computeFloors()
{
  const Design &d = design_;
  size_t scenes = d.scenes.size();
  floors_.assign(scenes, {});
  obligation_.assign(scenes, {});
  for (size_t scene = 0; scene < scenes; scene++) {
    const auto &checks = d.scene_data[scene].checks;
    floors_[scene].resize(checks.size());
    obligation_[scene].assign(checks.size(), 0);
    for (size_t row = 0; row < checks.size(); row++)
      floors_[scene][row] = std::min(checks[row].slack, static_cast<float>(options_.margins.swap));
  }

  if (!options_.reference.empty()) {
    // Floors of the start, matched by scene, pin name, kind, tag and transition.
    ReadOptions read_options;
    read_options.threads = pool_.size();
    std::unique_ptr<Design> reference = readExport(options_.reference, pool_, read_options);
    std::map<std::tuple<std::string, std::string, int, std::string, int, int>, float> start;
    for (size_t scene = 0; scene < reference->scenes.size(); scene++)
      for (const CheckRow &row : reference->scene_data[scene].checks)
        start[{reference->scenes[scene].name, reference->pins[row.pin].name, static_cast<int>(row.kind),
               reference->tags[row.tag], row.el, row.rf}] = row.slack;
    int matched = 0;
    int below = 0;
    for (size_t scene = 0; scene < scenes; scene++) {
      const auto &checks = d.scene_data[scene].checks;
      for (size_t row = 0; row < checks.size(); row++) {
        const CheckRow &check = checks[row];
        auto found = start.find({d.scenes[scene].name, d.pins[check.pin].name, static_cast<int>(check.kind),
                                 d.tags[check.tag], check.el, check.rf});
        if (found == start.end())
          continue;
        matched++;
        floors_[scene][row] = std::min(found->second, static_cast<float>(options_.margins.swap));
        if (check.slack < floors_[scene][row] - Tolerance) {
          obligation_[scene][row] = 1;
          below++;
        }
      }
    }
    note("floors from " + options_.reference + ": " + std::to_string(matched) + " checks matched, "
         + std::to_string(below) + " below their floor");
  }

  if (!options_.obligations.empty())
    readObligations();
  timer_.setFloors(floors_);
}

// OBLIGATIONS FILE
// Tab-separated lines: SCENE PIN KIND TAG for a timing check, and
// SCENE PIN slew|cap|fanout - TARGET for an electrical entry.
void Optimizer::readObligations()
{
  const Design &d = design_;
  const std::string &path = options_.obligations;
  std::ifstream file(path);
  if (!file)
    throw InputError("cannot read obligations file " + path);
  std::string line;
  int number = 0;
  int timing = 0;
  while (std::getline(file, line)) {
    number++;
    if (!line.empty() && line.back() == '\r')
      line.pop_back();
    size_t first = line.find_first_not_of(" \t");
    if (first == std::string::npos || line[first] == '#')
      continue;
    auto bad = [&](const std::string &what) {
      throw InputError(path + " line " + std::to_string(number) + ": " + what + ": " + line);
    };
    std::vector<std::string> fields;
    size_t position = 0;
    while (true) {
      size_t tab = line.find('\t', position);
      fields.push_back(line.substr(position, tab == std::string::npos ? std::string::npos : tab - position));
      if (tab == std::string::npos)
        break;
      position = tab + 1;
    }
    for (const std::string &field : fields)
      if (field.empty() || field.find_first_of(" \t") != std::string::npos)
        bad("malformed line, the fields must be separated by single tabs");
    if (fields.size() != 4 && fields.size() != 5)
      bad("malformed line, expected SCENE PIN KIND TAG or SCENE PIN KIND - TARGET");

    int scene = -1;
    for (size_t i = 0; i < d.scenes.size(); i++)
      if (d.scenes[i].name == fields[0])
        scene = static_cast<int>(i);
    if (scene < 0)
      bad("unknown scene " + fields[0]);
    int pin = d.findPin(fields[1]);
    if (pin < 0)
      bad("unknown pin " + fields[1]);
    const std::string &kind = fields[2];

    // ELECTRICAL
    static const char *limit_names[] = {"slew", "cap", "fanout"};
    int limit_kind = -1;
    for (int k = 0; k < 3; k++)
      if (kind == limit_names[k])
        limit_kind = k;
    if (limit_kind >= 0) {
      if (fields.size() != 5 || fields[3] != "-")
        bad("malformed electrical line, expected SCENE PIN " + kind + " - TARGET");
      char *end = nullptr;
      double target = std::strtod(fields[4].c_str(), &end);
      if (end == fields[4].c_str() || *end != '\0' || !std::isfinite(target) || target < 0.0)
        bad("target " + fields[4] + " is not a number of zero or more");
      bool entry = false;
      for (const LimitRow &row : d.scene_data[scene].limits)
        if (row.pin == pin && static_cast<int>(row.kind) == limit_kind)
          entry = true;
      if (!entry)
        bad(fields[1] + " has no " + kind + " entry in electrical_" + fields[0] + ".tsv");
      bool repeated = false;
      for (ObligationStatus &other : electrical_)
        if (other.scene == scene && other.pin == pin && other.limit_kind == limit_kind) {
          if (std::fabs(other.target - target) > 1e-9)
            bad("a second target for " + fields[1] + " " + kind + " in " + fields[0]);
          repeated = true;
        }
      if (repeated)
        continue;
      ObligationStatus obligation;
      obligation.scene = scene;
      obligation.pin = pin;
      obligation.kind = kind;
      obligation.tag = "-";
      obligation.electrical = true;
      obligation.limit_kind = limit_kind;
      obligation.target = target;
      electrical_.push_back(obligation);
      continue;
    }

    // TIMING
    if (fields.size() != 4)
      bad("malformed timing line, expected SCENE PIN KIND TAG");
    bool known = false;
    for (int k = 0; k <= static_cast<int>(CheckKind::GatingHold); k++)
      if (kind == checkKindName(static_cast<CheckKind>(k)))
        known = true;
    if (!known)
      bad("unknown kind " + kind);
    bool found = false;
    const auto &checks = d.scene_data[scene].checks;
    for (size_t row = 0; row < checks.size(); row++)
      if (checks[row].pin == pin && checkKindName(checks[row].kind) == kind && d.tags[checks[row].tag] == fields[3]) {
        obligation_[scene][row] = 1;
        found = true;
      }
    if (!found)
      bad("no such check in the export");
    timing++;
  }
  note("obligations file: " + std::to_string(timing) + " checks, " + std::to_string(electrical_.size())
       + " electrical entries");
}

// Every pin whose fan-out cone holds an endpoint below the route margin
// bars physical changes, because the reroute can move that endpoint.
void Optimizer::blockCones()
{
  const Design &d = design_;
  size_t count = d.pins.size();
  blocked_check_.assign(count, -1);
  blocked_scene_.assign(count, -1);
  for (size_t scene = 0; scene < d.scenes.size(); scene++) {
    const auto &checks = d.scene_data[scene].checks;
    for (size_t row = 0; row < checks.size(); row++) {
      bool late = checks[row].el == Late;
      double margin = late ? options_.margins.route_setup : options_.margins.route_hold;
      double start = timer_.scene(static_cast<int>(scene)).checks[row].start_slack;
      if (start < floors_[scene][row] + margin - Tolerance && blocked_check_[checks[row].pin] < 0) {
        blocked_check_[checks[row].pin] = static_cast<int>(row);
        blocked_scene_[checks[row].pin] = static_cast<int>(scene);
      }
    }
  }
  const std::vector<int> &order = timer_.order();
  for (auto it = order.rbegin(); it != order.rend(); ++it) {
    int pin = *it;
    if (blocked_check_[pin] >= 0)
      continue;
    for (int next : timer_.fanoutOf(pin))
      if (blocked_check_[next] >= 0) {
        blocked_check_[pin] = blocked_check_[next];
        blocked_scene_[pin] = blocked_scene_[next];
        break;
      }
  }
}

// CANDIDATES

void Optimizer::collectCandidates()
{
  const Design &d = design_;
  original_master_.resize(d.instances.size());
  changed_.assign(d.instances.size(), 0);
  repaired_.assign(d.instances.size(), 0);
  last_refusal_.assign(d.instances.size(), {});
  leakage_.assign(d.instances.size(), {});
  for (size_t inst = 0; inst < d.instances.size(); inst++) {
    original_master_[inst] = d.instances[inst].master;
    if (d.instances[inst].candidate)
      candidates_.push_back(static_cast<int>(inst));
  }
  pool_.forEach(candidates_.size(), [&](size_t i, int) {
    int inst = candidates_[i];
    const Instance &instance = d.instances[inst];
    leakage_[inst].resize(instance.options.size());
    for (size_t o = 0; o < instance.options.size(); o++)
      leakage_[inst][o] = d.instanceLeakage(inst, instance.options[o]);
  });
}

bool Optimizer::allowed(int inst, std::string &reason, std::string &detail) const
{
  const Design &d = design_;
  const Instance &instance = d.instances[inst];
  if (!instance.reason.empty()) {
    reason = instance.reason;
    detail = "set by the exporter";
    return false;
  }
  if (instance.flags & FlagDontTouch) {
    reason = "dont_touch";
    return false;
  }
  if (repaired_[inst]) {
    reason = "no_slack";
    detail = "Vt changed to repair a check below its floor";
    return false;
  }
  if (instance.flags & (FlagClock | FlagSequential | FlagClockGate)) {
    reason = "clock";
    detail = instance.flags & FlagClock ? "drives a clock net" : "register, latch or clock gate";
    return false;
  }
  if (onClockNet(d, inst)) {
    reason = "clock";
    detail = "a pin is on a clock net";
    return false;
  }
  if (instance.master < 0) {
    reason = "no_option";
    detail = "no Liberty view";
    return false;
  }
  if (options_.phase == Phase::Physical) {
    for (int scene = 0; scene < timer_.sceneCount(); scene++) {
      Violation exposed;
      if (timer_.routeExposed(scene, inst, exposed)) {
        static const char *kinds[] = {"max_transition", "max_capacitance"};
        reason = "electrical";
        detail = d.scenes[scene].name + " " + kinds[exposed.limit_kind] + " " + d.pins[exposed.pin].name
          + " is within the electrical margin on a rerouted net";
        return false;
      }
    }
    for (int pin : instance.pins) {
      if (d.pins[pin].dir == SignalDirection::Out)
        continue;
      int driver = timer_.wireDriver(pin);
      int probe = driver >= 0 ? driver : pin;
      if (blocked_check_[probe] >= 0) {
        int scene = blocked_scene_[probe];
        const CheckRow &row = d.scene_data[scene].checks[blocked_check_[probe]];
        reason = "no_slack";
        detail = d.scenes[scene].name + " " + checkKindName(row.kind) + " " + d.pins[row.pin].name + " "
          + d.tags[row.tag] + " is within the route margin";
        return false;
      }
    }
  }
  return true;
}

std::vector<Move> Optimizer::movesOf(int inst) const
{
  const Design &d = design_;
  const Instance &instance = d.instances[inst];
  std::vector<Move> moves;
  if (!timer_.alive(inst) || instance.master < 0)
    return moves;
  const Master &current = d.masters[instance.master];
  int own = static_cast<int>(std::find(instance.options.begin(), instance.options.end(), instance.master)
                             - instance.options.begin());
  double own_leakage = own < static_cast<int>(leakage_[inst].size()) ? leakage_[inst][own]
                                                                       : d.instanceLeakage(inst, instance.master);
  for (size_t o = 0; o < instance.options.size(); o++) {
    int option = instance.options[o];
    const Master &master = d.masters[option];
    if (option == instance.master || master.family != current.family)
      continue;
    double saving = own_leakage - leakage_[inst][o];
    Move move;
    move.inst = inst;
    move.from = instance.master;
    move.to = option;
    move.saving = saving;
    if (options_.phase == Phase::Swap) {
      if (master.drive != current.drive || master.vt_rank <= current.vt_rank || saving <= 0.0)
        continue;
      move.kind = MoveKind::Swap;
    }
    else {
      if (master.vt != current.vt || master.drive_strength >= current.drive_strength || saving <= 0.0
          || master.area > current.area)
        continue;
      move.kind = MoveKind::Resize;
    }
    moves.push_back(move);
  }

  if (options_.phase == Phase::Physical && !(instance.flags & FlagPortBuffer)) {
    int input = -1, output = -1;
    for (int pin : instance.pins) {
      if (d.pins[pin].dir == SignalDirection::In)
        input = input < 0 ? pin : -2;
      else
        output = output < 0 ? pin : -2;
    }
    auto clean = [&](int net) {
      if (net < 0 || d.nets[net].clock || d.nets[net].driver < 0)
        return false;
      for (int load : d.nets[net].loads)
        if (d.pins[load].inst < 0)
          return false;
      return true;
    };
    if (input >= 0 && output >= 0 && timer_.wireDriver(input) >= 0 && clean(d.pins[input].net)
        && clean(d.pins[output].net) && !d.nets[d.pins[output].net].loads.empty()) {
      if (instance.removable == Removable::Buffer) {
        Move move;
        move.kind = MoveKind::RemoveBuffer;
        move.inst = inst;
        move.from = instance.master;
        move.saving = own_leakage;
        moves.push_back(move);
      }
      else if (instance.removable == Removable::Inverter) {
        const Net &middle = d.nets[d.pins[output].net];
        if (middle.loads.size() == 1) {
          int second = d.pins[middle.loads[0]].inst;
          if (second >= 0 && second != inst && timer_.alive(second)) {
            const Instance &other = d.instances[second];
            std::string reason, detail;
            int other_output = -1;
            int other_inputs = 0;
            for (int pin : other.pins) {
              if (d.pins[pin].dir == SignalDirection::In)
                other_inputs++;
              else
                other_output = pin;
            }
            if (other.removable == Removable::Inverter && other_inputs == 1 && other_output >= 0
                && !(other.flags & FlagPortBuffer) && allowed(second, reason, detail)
                && clean(d.pins[other_output].net) && !d.nets[d.pins[other_output].net].loads.empty()) {
              Move move;
              move.kind = MoveKind::RemovePair;
              move.inst = inst;
              move.inst2 = second;
              move.from = instance.master;
              move.saving = own_leakage + d.instanceLeakage(second, other.master);
              moves.push_back(move);
            }
          }
        }
      }
    }
  }
  std::sort(moves.begin(), moves.end(), [](const Move &a, const Move &b) { return a.saving > b.saving; });
  return moves;
}

// COMMIT AND UNDO

bool Optimizer::apply(const Move &move)
{
  timer_.commit(move);
  if (!changed_[move.inst]) {
    changed_[move.inst] = 1;
    result_.changes.push_back(move);
  }
  else {
    for (Move &change : result_.changes)
      if (change.inst == move.inst && !isRemoval(change.kind)) {
        change.to = move.to;
        if (isRemoval(move.kind))
          change = move;
      }
  }
  if (move.inst2 >= 0)
    changed_[move.inst2] = 1;
  return true;
}

std::string Optimizer::describe(const Violation &violation, bool physical) const
{
  const Design &d = design_;
  if (violation.scene < 0)
    return "";
  std::string scene = d.scenes[violation.scene].name;
  if (violation.limit_kind >= 0) {
    static const char *kinds[] = {"max_transition", "max_capacitance", "max_fanout"};
    return scene + " " + kinds[violation.limit_kind] + " " + d.pins[violation.pin].name;
  }
  int row = timer_.traceCheck(violation.scene, violation.pin, violation.tag, violation.rf, violation.el, physical);
  if (row >= 0) {
    const CheckRow &check = d.scene_data[violation.scene].checks[row];
    return scene + " " + checkKindName(check.kind) + " " + d.pins[check.pin].name + " " + d.tags[check.tag];
  }
  return scene + (violation.el == Late ? " late" : " early") + " arrival at " + d.pins[violation.pin].name
    + (violation.tag >= 0 ? " " + d.tags[violation.tag] : "");
}

// REPAIR

// Checks that the reroute left below their floor are pulled back with Vt
// lowerings (setup) or raises (hold) on their worst path. Electrical
// obligations follow, on the state that the timing repair left.
void Optimizer::repairObligations()
{
  const Design &d = design_;
  int total = 0, unmet = 0;
  std::map<std::tuple<int, int, int, int>, int> groups;
  for (size_t scene = 0; scene < d.scenes.size(); scene++) {
    const auto &checks = d.scene_data[scene].checks;
    for (size_t row = 0; row < checks.size(); row++) {
      if (!obligation_[scene][row])
        continue;
      total++;
      repairs_.push_back({static_cast<int>(scene), static_cast<int>(row), floors_[scene][row]});
      const CheckRow &check = checks[row];

      // One status line for every transition of a check.
      auto key = std::make_tuple(static_cast<int>(scene), check.pin, static_cast<int>(check.kind), check.tag);
      auto group = groups.find(key);
      if (group == groups.end()) {
        ObligationStatus status;
        status.scene = static_cast<int>(scene);
        status.pin = check.pin;
        status.kind = checkKindName(check.kind);
        status.tag = d.tags[check.tag];
        status.start = check.slack;
        status.reason = "no_option";
        group = groups.emplace(key, static_cast<int>(result_.obligation_status.size())).first;
        result_.obligation_status.push_back(status);
      }
      ObligationStatus &status = result_.obligation_status[group->second];
      status.start = std::min(status.start, static_cast<double>(check.slack));
      repair_group_.push_back(group->second);

      bool late = check.el == Late;
      const SceneTiming &s = timer_.scene(static_cast<int>(scene));

      // Instances on the worst path into the endpoint.
      std::vector<int> path;
      int pin = check.pin;
      int tag = check.tag;
      for (int step = 0; step < 2000 && pin >= 0; step++) {
        int inst = d.pins[pin].inst;
        if (inst >= 0 && d.pins[pin].dir != SignalDirection::In)
          path.push_back(inst);
        int previous = -1;
        float best = NAN;
        for (int input : timer_.faninOf(pin)) {
          int entry = timer_.entryOf(static_cast<int>(scene), input, tag);
          if (entry < 0)
            continue;
          for (int in_rf = 0; in_rf < 2; in_rf++) {
            float value = s.entries[entry].arrival[in_rf][check.el];
            if (std::isnan(value))
              continue;
            if (std::isnan(best) || (late ? value > best : value < best)) {
              best = value;
              previous = input;
            }
          }
        }
        pin = previous;
      }

      for (int inst : path) {
        if (timer_.holds(static_cast<int>(scene), static_cast<int>(row), false))
          break;
        std::string reason, detail;
        if (!d.instances[inst].candidate || !allowed(inst, reason, detail))
          continue;
        const Instance &instance = d.instances[inst];
        const Master &current = d.masters[instance.master];
        // Setup wants a faster flavour, hold a slower one, same drive.
        int best_option = -1;
        for (int option : instance.options) {
          const Master &master = d.masters[option];
          if (master.family != current.family || master.drive != current.drive)
            continue;
          bool direction = late ? master.vt_rank < current.vt_rank : master.vt_rank > current.vt_rank;
          if (!direction)
            continue;
          if (best_option < 0 || (late ? master.vt_rank < d.masters[best_option].vt_rank
                                       : master.vt_rank > d.masters[best_option].vt_rank))
            best_option = option;
        }
        if (best_option < 0)
          continue;
        status.reason = "no_slack";
        Move move;
        move.kind = late ? MoveKind::VtLower : MoveKind::Swap;
        move.inst = inst;
        move.from = instance.master;
        move.to = best_option;
        move.saving = d.instanceLeakage(inst, instance.master) - d.instanceLeakage(inst, best_option);
        Verdict verdict = timer_.evaluate(move, 0);
        bool kept = verdict.ok ? apply(move)
                               : applyIfEndpointsHold(move, static_cast<int>(scene), static_cast<int>(row));
        if (kept) {
          repaired_[inst] = 1;
          if (std::find(status.repair.begin(), status.repair.end(), inst) == status.repair.end())
            status.repair.push_back(inst);
          if (move.kind == MoveKind::VtLower)
            result_.repaired_checks.emplace(inst, d.scenes[scene].name + " " + checkKindName(check.kind) + " "
                                                      + d.pins[check.pin].name + " " + d.tags[check.tag]);
        }
      }
      if (!timer_.holds(static_cast<int>(scene), static_cast<int>(row), false)) {
        unmet++;
        // Held where it is from now on.
        floors_[scene][row] = static_cast<float>(timer_.slack(static_cast<int>(scene), static_cast<int>(row)));
        note("obligation not met: " + d.scenes[scene].name + " " + checkKindName(check.kind) + " "
             + d.pins[check.pin].name + " " + d.tags[check.tag] + " slack "
             + fixed(timer_.slack(static_cast<int>(scene), static_cast<int>(row))) + " floor "
             + fixed(floors_[scene][row]));
      }
    }
  }
  for (ObligationStatus &status : result_.obligation_status)
    status.met = true;
  for (size_t r = 0; r < repairs_.size(); r++)
    if (!timer_.holds(repairs_[r].scene, repairs_[r].row, false))
      result_.obligation_status[repair_group_[r]].met = false;
  result_.obligations = total;
  result_.obligations_unmet = unmet;
  if (total > 0) {
    timer_.rebasePinFloors();
    timer_.setFloors(floors_);
    note("obligations: " + std::to_string(total) + ", met " + std::to_string(total - unmet));
  }

  // ELECTRICAL
  int electrical_unmet = 0;
  for (ObligationStatus &obligation : electrical_) {
    repairElectrical(obligation);
    if (!obligation.met) {
      electrical_unmet++;
      note("obligation not met: " + d.scenes[obligation.scene].name + " " + obligation.kind + " "
           + d.pins[obligation.pin].name + " value " + fixed(obligation.predicted) + " target "
           + fixed(obligation.target) + " reason " + obligation.reason);
    }
    result_.obligation_status.push_back(obligation);
  }
  result_.obligations += static_cast<int>(electrical_.size());
  result_.obligations_unmet += electrical_unmet;
  if (!electrical_.empty())
    note("electrical obligations: " + std::to_string(electrical_.size()) + ", met "
         + std::to_string(electrical_.size() - electrical_unmet));
}

// Why the driver of a net cannot take a Vt lowering, or empty. A port's
// own buffer may take one: its exclusion covers removals only.
std::string Optimizer::driverReason(int inst) const
{
  const Design &d = design_;
  if (inst < 0)
    return "driver_port";
  const Instance &instance = d.instances[inst];
  if ((instance.flags & FlagMacro) || instance.master < 0 || instance.reason == "macro_pin")
    return "driver_macro";
  if (instance.flags & FlagSequential)
    return "driver_register";
  if ((instance.flags & (FlagClock | FlagClockGate)) || onClockNet(d, inst) || instance.reason == "clock")
    return "driver_clock";
  if ((instance.flags & FlagDontTouch) || !instance.candidate
      || (!instance.reason.empty() && instance.reason != "port_buffer"))
    return "driver_dont_touch";
  return "";
}

// A slew obligation is met by lowering the Vt of the net's driver, one
// flavour at a time, until the predicted slew reaches the target. Every
// flavour of a drive has the same capacitance limit and load, so a cap or
// fanout obligation is only reported.
void Optimizer::repairElectrical(ObligationStatus &obligation)
{
  const Design &d = design_;
  int scene = obligation.scene;
  int pin = obligation.pin;
  int kind = obligation.limit_kind;
  obligation.start = timer_.scene(scene).value_start[pin][kind];
  auto value = [&]() { return static_cast<double>(timer_.electricalValue(scene, pin, kind)); };
  auto reached = [&]() { return value() <= obligation.target + Tolerance; };
  obligation.predicted = value();
  if (reached()) {
    obligation.met = true;
    return;
  }
  if (kind != 0) {
    obligation.reason = kind == 1 ? "capacitance" : "fanout";
    return;
  }

  int net = d.pins[pin].net;
  int driver = d.pins[pin].isDriver() ? pin : net >= 0 ? d.nets[net].driver : -1;
  int inst = driver >= 0 ? d.pins[driver].inst : -1;
  obligation.reason = driverReason(inst);
  if (!obligation.reason.empty())
    return;

  // Lower flavours of the same drive, nearest first.
  const Instance &instance = d.instances[inst];
  const Master &current = d.masters[instance.master];
  const Master &original = d.masters[original_master_[inst]];
  std::vector<int> lower;
  for (int option : instance.options) {
    const Master &master = d.masters[option];
    if (master.family == current.family && master.drive == current.drive && master.vt_rank < current.vt_rank)
      lower.push_back(option);
  }
  std::sort(lower.begin(), lower.end(), [&](int a, int b) {
    return d.masters[a].vt_rank > d.masters[b].vt_rank || (d.masters[a].vt_rank == d.masters[b].vt_rank && a < b);
  });
  if (lower.empty()) {
    obligation.reason = "driver_slvt";
    return;
  }
  // A hold repair raised this cell, and lowering it would undo that.
  if (repaired_[inst] && current.vt_rank > original.vt_rank) {
    obligation.reason = "no_slack";
    return;
  }

  std::string name = d.scenes[scene].name + " slew " + d.pins[pin].name + " -";
  bool refused_reach = false;
  for (int option : lower) {
    Move move;
    move.kind = MoveKind::VtLower;
    move.inst = inst;
    move.from = instance.master;
    move.to = option;
    move.saving = d.instanceLeakage(inst, instance.master) - d.instanceLeakage(inst, option);

    // The move is committed to read its prediction, and taken back unless
    // it reaches the target and passes the checks.
    bool bounds = timer_.evaluate(move, 0).ok;
    std::vector<std::vector<float>> before;
    bool electrical = true;
    if (!bounds) {
      before = slacksNow();
      electrical = timer_.electricalClean(false);
    }
    size_t changes = result_.changes.size();
    bool was_changed = changed_[inst] != 0;
    apply(move);
    bool enough = reached();
    bool passes = bounds || (endpointsHold(before) && (!electrical || timer_.electricalClean(false)));
    if (enough && passes) {
      repaired_[inst] = 1;
      obligation.met = true;
      obligation.reason.clear();
      obligation.repair.push_back(inst);
      obligation.predicted = value();
      result_.repaired_checks.emplace(inst, name);
      return;
    }
    if (enough)
      refused_reach = true;
    takeBack(move, was_changed, changes);
  }
  obligation.predicted = value();
  obligation.reason = refused_reach ? "no_slack" : "prediction_short";
}

std::vector<std::vector<float>> Optimizer::slacksNow() const
{
  const Design &d = design_;
  int scenes = timer_.sceneCount();
  std::vector<std::vector<float>> slacks(scenes);
  for (int s = 0; s < scenes; s++) {
    size_t count = d.scene_data[s].checks.size();
    slacks[s].resize(count);
    for (size_t r = 0; r < count; r++)
      slacks[s][r] = static_cast<float>(timer_.slack(s, static_cast<int>(r)));
  }
  return slacks;
}

// No check below the lesser of its floor and its slack before the move.
bool Optimizer::endpointsHold(const std::vector<std::vector<float>> &before) const
{
  for (size_t s = 0; s < before.size(); s++)
    for (size_t r = 0; r < before[s].size(); r++) {
      float now = static_cast<float>(timer_.slack(static_cast<int>(s), static_cast<int>(r)));
      float floor = timer_.scene(static_cast<int>(s)).checks[r].floor;
      if (now < std::min(before[s][r], floor) - 1e-3f)
        return false;
    }
  return true;
}

void Optimizer::takeBack(const Move &move, bool was_changed, size_t changes)
{
  Move back = move;
  back.from = move.to;
  back.to = move.from;
  timer_.commit(back);
  if (!was_changed) {
    changed_[move.inst] = 0;
    result_.changes.resize(changes);
  }
  else
    for (Move &change : result_.changes)
      if (change.inst == move.inst && !isRemoval(change.kind))
        change.to = move.from;
}

// A Vt change on an obligation's path also loads the nets that drive it, and
// the pin bounds refuse it wherever one of those drivers sits on another path
// that already misses its floor, by however little. Such a move is kept when
// the obligation gains and, at the endpoints, no check falls below the lesser
// of its floor and its slack before the move.
bool Optimizer::applyIfEndpointsHold(const Move &move, int scene, int row)
{
  std::vector<std::vector<float>> before = slacksNow();
  bool electrical = timer_.electricalClean(false);
  size_t changes = result_.changes.size();
  bool was_changed = changed_[move.inst] != 0;
  apply(move);

  bool keep = timer_.slack(scene, row) > before[scene][row] + 0.01 && endpointsHold(before);
  if (keep && electrical && !timer_.electricalClean(false))
    keep = false;
  if (keep)
    return true;
  takeBack(move, was_changed, changes);
  return false;
}

// Status of every obligation on the final state.
void Optimizer::finishObligations()
{
  std::vector<uint8_t> group_met(result_.obligation_status.size(), 1);
  std::vector<double> group_slack(result_.obligation_status.size(), INFINITY);
  int unmet = 0;
  for (size_t r = 0; r < repairs_.size(); r++) {
    const Repair &repair = repairs_[r];
    double slack = timer_.slack(repair.scene, repair.row);
    int group = repair_group_[r];
    group_slack[group] = std::min(group_slack[group], slack);
    if (slack < repair.floor - Tolerance) {
      unmet++;
      group_met[group] = 0;
    }
  }
  int electrical_unmet = 0;
  for (size_t g = 0; g < result_.obligation_status.size(); g++) {
    ObligationStatus &status = result_.obligation_status[g];
    bool met;
    if (status.electrical) {
      status.predicted = timer_.electricalValue(status.scene, status.pin, status.limit_kind);
      met = status.predicted <= status.target + Tolerance;
      if (!met)
        electrical_unmet++;
    }
    else {
      status.predicted = group_slack[g];
      met = group_met[g] != 0;
    }
    if (met)
      status.reason.clear();
    else if (status.met || status.reason.empty())
      status.reason = status.electrical ? "prediction_short" : "no_slack";
    status.met = met;
  }
  if (unmet + electrical_unmet != result_.obligations_unmet)
    note("obligations: " + std::to_string(unmet + electrical_unmet) + " unmet at the end, "
         + std::to_string(result_.obligations_unmet) + " after the repair");
  result_.obligations_unmet = unmet + electrical_unmet;
}

// LAGRANGIAN RELAXATION

std::vector<std::pair<int, int>> Optimizer::brokenChecks(bool physical_cones) const
{
  std::vector<std::pair<int, int>> broken;
  for (int scene = 0; scene < timer_.sceneCount(); scene++) {
    const SceneTiming &s = timer_.scene(scene);
    for (size_t row = 0; row < s.checks.size(); row++) {
      double slack = timer_.slack(scene, static_cast<int>(row));
      double start = s.checks[row].start_slack;
      bool moved = std::fabs(slack - start) > Tolerance;
      if (!moved)
        continue;
      bool physical = physical_cones;
      if (!timer_.holds(scene, static_cast<int>(row), physical) && slack < start - Tolerance)
        broken.emplace_back(scene, static_cast<int>(row));
    }
  }
  return broken;
}

void Optimizer::lagrangian()
{
  Design &d = design_;
  int iterations = options_.lagrangian_iterations;
  if (iterations <= 0 || candidates_.empty())
    return;
  bool physical = options_.phase == Phase::Physical;
  int scenes = timer_.sceneCount();
  size_t pin_count = d.pins.size();

  // Options each instance may take here, current included.
  std::vector<std::vector<int>> choices(d.instances.size());
  std::vector<int> movable;
  double leakage_sum = 0.0;
  for (int inst : candidates_) {
    std::string reason, detail;
    if (!allowed(inst, reason, detail))
      continue;
    std::vector<Move> moves = movesOf(inst);
    std::vector<int> options{d.instances[inst].master};
    for (const Move &move : moves)
      if (!isRemoval(move.kind))
        options.push_back(move.to);
    if (options.size() < 2)
      continue;
    choices[inst] = options;
    movable.push_back(inst);
    leakage_sum += optionLeakage(inst, d.instances[inst].master);
  }
  if (movable.empty())
    return;
  double weight = movable.size() / std::max(leakage_sum, 1e-9);  // per pW

  std::vector<std::vector<double>> multiplier(scenes);
  for (int scene = 0; scene < scenes; scene++)
    multiplier[scene].assign(timer_.scene(scene).checks.size(), 0.0);

  std::vector<int> start_masters(d.instances.size());
  for (size_t i = 0; i < d.instances.size(); i++)
    start_masters[i] = d.instances[i].master;
  std::vector<int> best_masters = start_masters;
  double best_leakage = d.totalLeakage();
  double start_leakage = best_leakage;
  std::vector<int> last_masters = start_masters;
  double last_leakage = best_leakage;
  const double tau = 5.0;
  const double step0 = 0.05;

  std::vector<std::vector<double>> flow_late(scenes, std::vector<double>(pin_count));
  std::vector<std::vector<double>> flow_early(scenes, std::vector<double>(pin_count));
  std::vector<std::vector<double>> in_late(scenes, std::vector<double>(pin_count));
  std::vector<std::vector<double>> in_early(scenes, std::vector<double>(pin_count));

  for (int iteration = 0; iteration < iterations; iteration++) {
    // MULTIPLIERS
    double step = step0 / (1.0 + 0.1 * iteration);
    for (int scene = 0; scene < scenes; scene++) {
      const SceneTiming &s = timer_.scene(scene);
      for (size_t row = 0; row < s.checks.size(); row++) {
        double slack = timer_.slack(scene, static_cast<int>(row));
        bool late = d.scene_data[scene].checks[row].el == Late;
        double guard = physical ? (late ? options_.margins.route_setup : options_.margins.route_hold) : 0.5;
        double gap = floors_[scene][row] + guard - slack;
        double &value = multiplier[scene][row];
        // A check that stays short of its floor doubles its price.
        if (gap > 0.0)
          value = std::max(2.0 * value, step * gap);
        else
          value = std::max(0.0, value + step * gap);
      }
    }

    // FLOWS
    pool_.forEach(static_cast<size_t>(scenes), [&](size_t index, int) {
      int scene = static_cast<int>(index);
      const SceneTiming &s = timer_.scene(scene);
      std::fill(flow_late[scene].begin(), flow_late[scene].end(), 0.0);
      std::fill(flow_early[scene].begin(), flow_early[scene].end(), 0.0);
      std::fill(in_late[scene].begin(), in_late[scene].end(), 0.0);
      std::fill(in_early[scene].begin(), in_early[scene].end(), 0.0);
      const auto &checks = d.scene_data[scene].checks;
      for (size_t row = 0; row < checks.size(); row++) {
        if (checks[row].el == Late)
          flow_late[scene][checks[row].pin] += multiplier[scene][row];
        else
          flow_early[scene][checks[row].pin] += multiplier[scene][row];
      }
      auto worst = [&](int pin, int el) {
        float value = NAN;
        for (int e = s.entry_begin[pin]; e < s.entry_begin[pin + 1]; e++)
          for (int rf = 0; rf < 2; rf++) {
            float a = s.entries[e].arrival[rf][el];
            if (!std::isnan(a) && (std::isnan(value) || (el == Late ? a > value : a < value)))
              value = a;
          }
        return value;
      };
      const std::vector<int> &order = timer_.order();
      for (auto it = order.rbegin(); it != order.rend(); ++it) {
        int pin = *it;
        double late_flow = flow_late[scene][pin];
        double early_flow = flow_early[scene][pin];
        if (late_flow <= 0.0 && early_flow <= 0.0)
          continue;
        const std::vector<int> &fanin = timer_.faninOf(pin);
        if (fanin.empty() || timer_.fixed(pin))
          continue;
        if (timer_.wireDriver(pin) >= 0) {
          int driver = timer_.wireDriver(pin);
          flow_late[scene][driver] += late_flow;
          flow_early[scene][driver] += early_flow;
          continue;
        }
        // Split by how close each input's arrival comes to the output's.
        for (int el = 0; el < 2; el++) {
          double total = el == Late ? late_flow : early_flow;
          if (total <= 0.0)
            continue;
          std::vector<double> weights(fanin.size(), 0.0);
          double extreme = NAN;
          for (size_t i = 0; i < fanin.size(); i++) {
            float a = worst(fanin[i], el);
            weights[i] = a;
            if (!std::isnan(a) && (std::isnan(extreme) || (el == Late ? a > extreme : a < extreme)))
              extreme = a;
          }
          double sum = 0.0;
          for (double &w : weights) {
            w = std::isnan(w) || std::isnan(extreme) ? 0.0
              : std::exp((el == Late ? w - extreme : extreme - w) / tau);
            sum += w;
          }
          if (sum <= 0.0)
            continue;
          for (size_t i = 0; i < fanin.size(); i++) {
            double share = total * weights[i] / sum;
            if (el == Late) {
              flow_late[scene][fanin[i]] += share;
              in_late[scene][fanin[i]] += share;
            }
            else {
              flow_early[scene][fanin[i]] += share;
              in_early[scene][fanin[i]] += share;
            }
          }
        }
      }
    }, 1);

    // SUBPROBLEMS
    std::vector<int> choice(d.instances.size(), -1);
    pool_.forEach(movable.size(), [&](size_t i, int) {
      int inst = movable[i];
      const Instance &instance = d.instances[inst];
      double best_cost = 0.0;
      int best_option = -1;
      for (int option : choices[inst]) {
        double cost = weight * optionLeakage(inst, option);
        for (int scene = 0; scene < scenes; scene++) {
          const SceneTiming &s = timer_.scene(scene);
          int corner = d.cornerOf(scene);
          for (int input : instance.pins) {
            if (d.pins[input].dir == SignalDirection::Out)
              continue;
            double lam_late = in_late[scene][input];
            double lam_early = in_early[scene][input];
            // Own arcs at the present slews and loads.
            if (lam_late > 0.0 || lam_early > 0.0) {
              for (int output : timer_.fanoutOf(input)) {
                if (d.pins[output].inst != inst)
                  continue;
                for (int el = 0; el < 2; el++) {
                  double lam = el == Late ? lam_late : -lam_early;
                  if (lam == 0.0)
                    continue;
                  float in_slew[2] = {s.slew[input][Rise * 2 + el], s.slew[input][Fall * 2 + el]};
                  float load[2] = {s.load[output][Rise * 2 + el], s.load[output][Fall * 2 + el]};
                  float delay[2][2], slew[2][2];
                  bool present[2][2];
                  timer_.modelArc(scene, option, input, output, el, in_slew, load, delay, slew, present);
                  double value = 0.0;
                  bool any = false;
                  for (int a = 0; a < 2; a++)
                    for (int b = 0; b < 2; b++)
                      if (present[a][b]) {
                        value = any ? (el == Late ? std::max(value, static_cast<double>(delay[a][b]))
                                                  : std::min(value, static_cast<double>(delay[a][b])))
                                    : delay[a][b];
                        any = true;
                      }
                  cost += lam * value;
                }
              }
            }
            // The driver slows with the input capacitance.
            int driver = timer_.wireDriver(input);
            if (driver < 0)
              continue;
            double cap_change = d.pinCapacitance(input, option, corner, Rise, Late)
              - d.pinCapacitance(input, instance.master, corner, Rise, Late);
            double drive = timer_.driveResistance(scene, driver);
            cost += (flow_late[scene][driver] - flow_early[scene][driver]) * drive * cap_change;
          }
        }
        if (best_option < 0 || cost < best_cost - 1e-12) {
          best_cost = cost;
          best_option = option;
        }
      }
      choice[inst] = best_option;
    });

    int switched = 0;
    for (int inst : movable)
      if (choice[inst] >= 0 && choice[inst] != d.instances[inst].master) {
        d.instances[inst].master = choice[inst];
        switched++;
      }
    timer_.fullRetime();

    // FEASIBILITY
    auto broken = brokenChecks(physical);
    bool electrical_ok = timer_.electricalClean(physical);
    double leakage = d.totalLeakage();
    if (broken.empty() && electrical_ok && leakage < best_leakage) {
      best_leakage = leakage;
      for (size_t i = 0; i < d.instances.size(); i++)
        best_masters[i] = d.instances[i].master;
    }
    last_leakage = leakage;
    for (size_t i = 0; i < d.instances.size(); i++)
      last_masters[i] = d.instances[i].master;
    note("relaxation " + std::to_string(iteration + 1) + ": " + std::to_string(switched) + " switched, leakage "
         + fixed(leakage, 1) + " pW, " + std::to_string(broken.size()) + " checks below floor"
         + (electrical_ok ? "" : ", electrical limits broken"));
  }

  // The final iterate may miss a few floors and still beat the best
  // feasible one once restore has undone what broke it.
  if (last_leakage < best_leakage) {
    std::vector<int> trial = last_masters;
    for (size_t i = 0; i < d.instances.size(); i++)
      d.instances[i].master = trial[i];
    timer_.fullRetime();
    std::vector<Move> saved = result_.changes;
    std::vector<uint8_t> saved_changed = changed_;
    for (size_t inst = 0; inst < d.instances.size(); inst++)
      if (trial[inst] != start_masters[inst] && !repaired_[inst]) {
        Move move;
        move.inst = static_cast<int>(inst);
        move.from = start_masters[inst];
        move.to = trial[inst];
        move.kind = physical ? MoveKind::Resize : MoveKind::Swap;
        move.saving = d.instanceLeakage(static_cast<int>(inst), start_masters[inst])
          - d.instanceLeakage(static_cast<int>(inst), trial[inst]);
        changed_[inst] = 1;
        result_.changes.push_back(move);
      }
    restore();
    double repaired = d.totalLeakage();
    bool clean = brokenChecks(physical).empty() && timer_.electricalClean(physical);
    if (clean && repaired < best_leakage) {
      note("relaxation: the last iterate repaired by restore keeps " + fixed(repaired, 1) + " pW");
      return;
    }
    result_.changes = saved;
    changed_ = saved_changed;
  }

  for (size_t i = 0; i < d.instances.size(); i++)
    d.instances[i].master = best_masters[i];
  timer_.fullRetime();
  for (size_t inst = 0; inst < d.instances.size(); inst++)
    if (best_masters[inst] != start_masters[inst] && !repaired_[inst]) {
      const Master &from = d.masters[start_masters[inst]];
      const Master &to = d.masters[best_masters[inst]];
      Move move;
      move.inst = static_cast<int>(inst);
      move.from = start_masters[inst];
      move.to = best_masters[inst];
      move.kind = to.vt_rank > from.vt_rank ? MoveKind::Swap
        : to.vt_rank < from.vt_rank ? MoveKind::VtLower
        : to.drive_strength < from.drive_strength ? MoveKind::Resize : MoveKind::Upsize;
      changed_[inst] = 1;
      result_.changes.push_back(move);
    }
  note("relaxation kept leakage " + fixed(best_leakage, 1) + " pW of " + fixed(start_leakage, 1) + " pW");
}

// GREEDY RECOVERY

void Optimizer::greedy()
{
  const Design &d = design_;
  for (int pass = 0; pass < 8; pass++) {
    struct Item {
      int inst;
      std::vector<Move> moves;
      double rank;
    };
    std::vector<Item> items;
    for (int inst : candidates_) {
      std::string reason, detail;
      if (!timer_.alive(inst))
        continue;
      if (!allowed(inst, reason, detail)) {
        last_refusal_[inst] = {reason, detail};
        continue;
      }
      std::vector<Move> moves = movesOf(inst);
      if (moves.empty()) {
        if (!changed_[inst])
          last_refusal_[inst] = {"no_option", "no candidate master saves leakage"};
        continue;
      }
      items.push_back({inst, std::move(moves), 0.0});
    }
    pool_.forEach(items.size(), [&](size_t i, int) {
      const Move &move = items[i].moves.front();
      double cost = std::max(0.05, timer_.outputDelayChange(move));
      items[i].rank = move.saving / cost;
    });
    std::stable_sort(items.begin(), items.end(), [](const Item &a, const Item &b) { return a.rank > b.rank; });

    // Moves are judged in parallel against the state at the start of their
    // batch and committed in rank order. The batch size is fixed, because
    // one tied to the thread count gives another change list on each machine.
    int committed = 0;
    const size_t batch = 512;
    for (size_t first = 0; first < items.size(); first += batch) {
      size_t last = std::min(items.size(), first + batch);
      std::vector<int> passing(last - first, -1);
      std::vector<Verdict> refusals(last - first);
      pool_.forEach(last - first, [&](size_t k, int worker) {
        const Item &item = items[first + k];
        for (size_t m = 0; m < item.moves.size(); m++) {
          Verdict verdict = timer_.evaluate(item.moves[m], worker);
          if (verdict.ok) {
            passing[k] = static_cast<int>(m);
            return;
          }
          if (m == 0)
            refusals[k] = verdict;
        }
      }, 1);
      bool dirty = false;
      for (size_t k = 0; k < passing.size(); k++) {
        const Item &item = items[first + k];
        if (passing[k] < 0) {
          last_refusal_[item.inst] = {"no_slack", describe(refusals[k].violation, isPhysical(item.moves[0].kind))};
          if (refusals[k].violation.limit_kind >= 0)
            last_refusal_[item.inst].reason = "electrical";
          continue;
        }
        // Earlier commits in this batch may have used the room.
        bool done = false;
        for (size_t m = static_cast<size_t>(passing[k]); m < item.moves.size() && !done; m++) {
          const Move &move = item.moves[m];
          if (!timer_.alive(move.inst) || (move.inst2 >= 0 && !timer_.alive(move.inst2)))
            break;
          if (d.instances[move.inst].master != move.from)
            break;
          Verdict verdict = dirty ? timer_.evaluate(move, 0) : Verdict{};
          if (!verdict.ok) {
            last_refusal_[item.inst] = {verdict.violation.limit_kind >= 0 ? "electrical" : "no_slack",
                                        describe(verdict.violation, isPhysical(move.kind))};
            continue;
          }
          apply(move);
          dirty = true;
          done = true;
          committed++;
        }
      }
    }
    note("greedy pass " + std::to_string(pass + 1) + ": " + std::to_string(items.size()) + " tried, "
         + std::to_string(committed) + " kept");
    if (committed == 0)
      break;
  }
}

// RESTORE

void Optimizer::undo(int change)
{
  Move &done = result_.changes[change];
  if (isRemoval(done.kind))
    return;
  Move back;
  back.kind = done.kind;
  back.inst = done.inst;
  back.from = design_.instances[done.inst].master;
  back.to = original_master_[done.inst];
  timer_.commit(back);
  changed_[done.inst] = 0;
}

void Optimizer::restore()
{
  Design &d = design_;
  bool physical = options_.phase == Phase::Physical;
  timer_.fullRetime();
  auto broken = brokenChecks(physical);
  int undone = 0;
  std::vector<uint8_t> dropped(result_.changes.size(), 0);
  for (auto &[scene, row] : broken) {
    if (timer_.holds(scene, row, physical) || timer_.slack(scene, row) >= timer_.scene(scene).checks[row].start_slack - Tolerance)
      continue;
    // Changed instances in the fan-in cone of the endpoint.
    const CheckRow &check = d.scene_data[scene].checks[row];
    std::vector<uint8_t> seen(d.pins.size(), 0);
    std::vector<int> stack{check.pin};
    std::set<int> cone;
    seen[check.pin] = 1;
    while (!stack.empty()) {
      int pin = stack.back();
      stack.pop_back();
      int inst = d.pins[pin].inst;
      if (inst >= 0 && changed_[inst])
        cone.insert(inst);
      for (int previous : timer_.faninOf(pin))
        if (!seen[previous]) {
          seen[previous] = 1;
          stack.push_back(previous);
        }
      // Drivers whose load a changed input sets.
      for (int next : timer_.fanoutOf(pin)) {
        int other = d.pins[next].inst;
        if (other >= 0 && changed_[other])
          cone.insert(other);
      }
    }
    std::vector<int> order;
    for (size_t c = 0; c < result_.changes.size(); c++)
      if (!dropped[c] && cone.count(result_.changes[c].inst) && !isRemoval(result_.changes[c].kind)
          && !repaired_[result_.changes[c].inst])
        order.push_back(static_cast<int>(c));
    std::sort(order.begin(), order.end(), [&](int a, int b) {
      return result_.changes[a].saving < result_.changes[b].saving;
    });
    for (int c : order) {
      if (timer_.holds(scene, row, physical))
        break;
      undo(c);
      dropped[c] = 1;
      undone++;
      last_refusal_[result_.changes[c].inst] = {"no_slack", d.scenes[scene].name + " " + checkKindName(check.kind)
                                                 + " " + d.pins[check.pin].name + " " + d.tags[check.tag]};
    }
    if (!timer_.holds(scene, row, physical))
      note("restore: " + d.scenes[scene].name + " " + checkKindName(check.kind) + " " + d.pins[check.pin].name
           + " " + d.tags[check.tag] + " still below its floor at " + fixed(timer_.slack(scene, row)));
  }
  if (undone > 0)
    timer_.fullRetime();

  // ELECTRICAL
  // A change on the net of a pin over its limit goes back, least saving
  // first, one at a time until no such pin is left.
  int electrical_undone = 0;
  auto violations = timer_.electricalViolations(physical, 1000);
  size_t first_count = violations.size();
  while (!violations.empty()) {
    const Violation &violation = violations.front();
    int net = d.pins[violation.pin].net;
    std::set<int> near;
    if (d.pins[violation.pin].inst >= 0)
      near.insert(d.pins[violation.pin].inst);
    if (net >= 0) {
      if (d.nets[net].driver >= 0 && d.pins[d.nets[net].driver].inst >= 0)
        near.insert(d.pins[d.nets[net].driver].inst);
      for (int load : d.nets[net].loads)
        if (d.pins[load].inst >= 0)
          near.insert(d.pins[load].inst);
    }
    int pick = -1;
    for (size_t c = 0; c < result_.changes.size(); c++)
      if (!dropped[c] && near.count(result_.changes[c].inst) && !isRemoval(result_.changes[c].kind)
          && !repaired_[result_.changes[c].inst] && (pick < 0 || result_.changes[c].saving < result_.changes[pick].saving))
        pick = static_cast<int>(c);
    if (pick < 0) {
      note("restore: " + describe(violation, physical) + " is over its limit with no change left on its net");
      violations.erase(violations.begin());
      continue;
    }
    undo(pick);
    dropped[pick] = 1;
    electrical_undone++;
    last_refusal_[result_.changes[pick].inst] = {"electrical", describe(violation, physical)};
    timer_.fullRetime();
    violations = timer_.electricalViolations(physical, 1000);
  }
  if (first_count > 0)
    note("restore: " + std::to_string(first_count) + " pins over an electrical limit, "
         + std::to_string(electrical_undone) + " changes undone");

  if (undone + electrical_undone > 0) {
    std::vector<Move> kept;
    for (size_t c = 0; c < result_.changes.size(); c++)
      if (!dropped[c])
        kept.push_back(result_.changes[c]);
    result_.changes = kept;
  }
  note("restore: " + std::to_string(broken.size()) + " checks below floor after full retime, "
       + std::to_string(undone) + " changes undone");
}

// RUN

// Relaxation and restore. restore() works on endpoint checks only, so a
// relaxed state that slows a path below its path floor is given up for
// the state it started from.
void Optimizer::relax(const std::vector<int> &start, std::vector<Move> start_changes,
                      std::vector<uint8_t> start_changed)
{
  Design &d = design_;
  bool physical = options_.phase == Phase::Physical;
  int before = timer_.pinFloorViolations(physical);
  lagrangian();
  restore();
  int violations = timer_.pinFloorViolations(physical);
  if (violations <= before)
    return;
  note("relaxation: " + std::to_string(violations - before) + " more pins below their path floor, relaxed state given up");
  for (size_t i = 0; i < d.instances.size(); i++)
    d.instances[i].master = start[i];
  result_.changes = std::move(start_changes);
  changed_ = std::move(start_changed);
  timer_.fullRetime();
}

OptimizeResult Optimizer::run()
{
  Design &d = design_;
  result_.leakage_start = d.totalLeakage();
  result_.area_start = d.totalArea();
  computeFloors();
  collectCandidates();
  if (options_.phase == Phase::Physical)
    blockCones();
  if (options_.phase == Phase::Swap)
    repairObligations();
  if (options_.repair_only) {
    // The prediction is read from a full retime, as after restore.
    timer_.fullRetime();
    note("repair only: no raise tried");
  }
  else if (options_.phase == Phase::Swap) {
    // Relaxation followed by greedy recovery, against greedy recovery
    // alone from the same point; the lower leakage is kept. Swaps leave
    // the graph as it is, so both can start from one state.
    std::vector<int> start(d.instances.size());
    for (size_t i = 0; i < d.instances.size(); i++)
      start[i] = d.instances[i].master;
    std::vector<Move> start_changes = result_.changes;
    std::vector<uint8_t> start_changed = changed_;

    relax(start, start_changes, start_changed);
    greedy();
    restore();
    double relaxed = d.totalLeakage();
    std::vector<int> relaxed_masters(d.instances.size());
    for (size_t i = 0; i < d.instances.size(); i++)
      relaxed_masters[i] = d.instances[i].master;
    std::vector<Move> relaxed_changes = result_.changes;
    std::vector<uint8_t> relaxed_changed = changed_;
    std::vector<LeftAlone> relaxed_refusals = last_refusal_;

    for (size_t i = 0; i < d.instances.size(); i++)
      d.instances[i].master = start[i];
    result_.changes = start_changes;
    changed_ = start_changed;
    timer_.fullRetime();
    greedy();
    restore();
    double direct = d.totalLeakage();
    note("relaxation and greedy " + fixed(relaxed, 1) + " pW, greedy alone " + fixed(direct, 1) + " pW");
    if (relaxed < direct) {
      for (size_t i = 0; i < d.instances.size(); i++)
        d.instances[i].master = relaxed_masters[i];
      result_.changes = relaxed_changes;
      changed_ = relaxed_changed;
      last_refusal_ = relaxed_refusals;
      timer_.fullRetime();
    }
  }
  else {
    std::vector<int> start(d.instances.size());
    for (size_t i = 0; i < d.instances.size(); i++)
      start[i] = d.instances[i].master;
    relax(start, result_.changes, changed_);
    greedy();
    restore();
  }

  // Savings of the net changes.
  for (Move &change : result_.changes) {
    if (isRemoval(change.kind))
      continue;
    change.from = original_master_[change.inst];
    change.saving = d.instanceLeakage(change.inst, change.from) - d.instanceLeakage(change.inst, change.to);
    const Master &from = d.masters[change.from];
    const Master &to = d.masters[change.to];
    if (options_.phase == Phase::Swap)
      change.kind = to.vt_rank > from.vt_rank ? MoveKind::Swap : MoveKind::VtLower;
    else
      change.kind = to.drive_strength < from.drive_strength ? MoveKind::Resize : MoveKind::Upsize;
  }
  result_.changes.erase(std::remove_if(result_.changes.begin(), result_.changes.end(), [&](const Move &m) {
    return !isRemoval(m.kind) && m.from == m.to;
  }), result_.changes.end());

  std::set<int> changed;
  for (const Move &change : result_.changes) {
    changed.insert(change.inst);
    if (change.inst2 >= 0)
      changed.insert(change.inst2);
  }
  for (int inst : candidates_) {
    if (changed.count(inst))
      continue;
    std::string reason, detail;
    if (!allowed(inst, reason, detail))
      result_.left_alone[inst] = {reason, detail};
    else if (!last_refusal_[inst].reason.empty())
      result_.left_alone[inst] = last_refusal_[inst];
    else if (movesOf(inst).empty())
      result_.left_alone[inst] = {"no_option", "no candidate master saves leakage"};
    else
      result_.left_alone[inst] = {"no_slack", options_.repair_only ? "not tried, repair only" : "not reached"};
  }
  finishObligations();
  if (timer_.pinFloors())
    note("path floors: " + std::to_string(timer_.pinFloorViolations(options_.phase == Phase::Physical))
         + " pins below theirs after full retime");
  result_.leakage_predicted = d.totalLeakage();
  result_.area_predicted = d.totalArea();
  return result_;
}

}  // namespace tympanum
