#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <map>
#include <string>
#include <vector>

#include <sys/stat.h>

#include <cmath>
#include <unordered_map>

#include "design.hh"
#include "errors.hh"
#include "leakage.hh"
#include "liberty.hh"
#include "optimizer.hh"
#include "parallel.hh"
#include "replay.hh"
#include "run_stats.hh"
#include "signatures.hh"
#include "spef.hh"
#include "text_file.hh"
#include "timer.hh"
#include "tsv.hh"

using namespace tympanum;

namespace {

// COMMAND LINE

struct Arguments {
  std::string command;
  std::map<std::string, std::string> options;

  const std::string &required(const std::string &name) const
  {
    auto found = options.find(name);
    if (found == options.end())
      throw InputError(command + " needs --" + name);
    return found->second;
  }

  std::string get(const std::string &name, const std::string &fallback) const
  {
    auto found = options.find(name);
    return found == options.end() ? fallback : found->second;
  }

  double number(const std::string &name, double fallback) const
  {
    auto found = options.find(name);
    if (found == options.end())
      return fallback;
    char *end = nullptr;
    double value = std::strtod(found->second.c_str(), &end);
    if (end == found->second.c_str() || *end != '\0')
      throw InputError("--" + name + " needs a number, not " + found->second);
    return value;
  }
};

Arguments parseArguments(int argc, char **argv)
{
  Arguments arguments;
  if (argc < 2)
    throw InputError("usage: tympanum-engine optimize|replay|errors|leakage|signatures|verify|table|cell-leakage [options]");
  arguments.command = argv[1];
  for (int i = 2; i < argc; i++) {
    std::string word = argv[i];
    if (word.rfind("--", 0) != 0)
      throw InputError("unexpected argument " + word);
    std::string name = word.substr(2);
    if (name == "repair-only") {
      arguments.options[name] = "1";
      continue;
    }
    if (i + 1 >= argc)
      throw InputError("--" + name + " needs a value");
    arguments.options[name] = argv[++i];
  }
  return arguments;
}

const LibertyCell &readOneCell(const Arguments &arguments, std::unique_ptr<LibertyLibrary> &library)
{
  const std::string &cell_name = arguments.required("cell");
  LibertyReadOptions options;
  options.cells.insert(cell_name);
  library = readLiberty(arguments.required("liberty"), options);
  const LibertyCell *cell = library->findCell(cell_name);
  if (!cell)
    throw InputError(arguments.required("liberty") + " has no cell " + cell_name);
  return *cell;
}

// DIAGNOSTICS

int commandTable(const Arguments &arguments)
{
  std::unique_ptr<LibertyLibrary> library;
  const LibertyCell &cell = readOneCell(arguments, library);
  int from = cell.findPin(arguments.required("from"));
  int to = cell.findPin(arguments.required("to"));
  if (from < 0 || to < 0)
    throw InputError(cell.name + " has no pin " + (from < 0 ? arguments.required("from")
                                                          : arguments.required("to")));
  std::string rf = arguments.required("rf");
  if (rf != "r" && rf != "f")
    throw InputError("--rf must be r or f");
  float slew = static_cast<float>(arguments.number("slew", 0.0));
  float load = static_cast<float>(arguments.number("load", 0.0));
  for (int index : cell.pins[to].arcs_to) {
    const TimingArc &arc = cell.arcs[index];
    if (arc.from_pin != from || isCheck(arc.type))
      continue;
    const Table &delay = rf == "r" ? arc.cell_rise : arc.cell_fall;
    const Table &transition = rf == "r" ? arc.rise_transition : arc.fall_transition;
    if (!delay.exists())
      continue;
    std::printf("delay %.6g slew %.6g\n", delay.gateValue(slew, load),
                std::max(0.0f, transition.gateValue(slew, load)));
    return 0;
  }
  throw InputError(cell.name + " has no " + rf + " arc from " + arguments.required("from")
                   + " to " + arguments.required("to"));
}

int commandCellLeakage(const Arguments &arguments)
{
  std::unique_ptr<LibertyLibrary> library;
  const LibertyCell &cell = readOneCell(arguments, library);
  auto pairs = [&](const std::string &option) {
    std::map<std::string, double> values;
    std::string list = arguments.get(option, "");
    size_t position = 0;
    while (position < list.size()) {
      size_t comma = list.find(',', position);
      std::string item = list.substr(position, comma == std::string::npos ? std::string::npos
                                                                          : comma - position);
      position = comma == std::string::npos ? list.size() : comma + 1;
      size_t equals = item.find('=');
      if (equals == std::string::npos)
        throw InputError("--" + option + " items are PIN=VALUE, not " + item);
      values[item.substr(0, equals)] = std::strtod(item.c_str() + equals + 1, nullptr);
    }
    return values;
  };
  std::map<std::string, double> given = pairs("duty");
  std::map<std::string, int> held;
  for (const auto &[name, value] : pairs("constant")) {
    if (value != 0.0 && value != 1.0)
      throw InputError("--constant values are 0 or 1, not " + std::to_string(value) + " for " + name);
    if (!cell.pin(name))
      throw InputError(cell.name + " has no pin " + name);
    held[name] = static_cast<int>(value);
  }

  // Outputs follow from their functions of the inputs.
  std::map<std::string, double> duty;
  for (const LibertyPin &pin : cell.pins)
    if (!pin.isOutput())
      duty[pin.name] = given.count(pin.name) ? given[pin.name] : 0.5;
  for (const LibertyPin &pin : cell.pins) {
    if (!pin.isOutput())
      continue;
    if (given.count(pin.name)) {
      duty[pin.name] = given[pin.name];
      continue;
    }
    double value = 0.5;
    if (!pin.function.empty()) {
      std::vector<double> inputs;
      bool known = true;
      for (const std::string &name : pin.function.variables()) {
        auto found = duty.find(name);
        if (found == duty.end()) {
          known = false;
          break;
        }
        inputs.push_back(found->second);
      }
      if (known)
        value = pin.function.probability(inputs);
    }
    duty[pin.name] = value;
  }

  // Held outputs follow from held inputs, as in the logic simulation.
  for (const LibertyPin &pin : cell.pins) {
    if (!pin.isOutput() || pin.function.empty() || held.count(pin.name))
      continue;
    uint64_t assignment = 0;
    bool known = true;
    const std::vector<std::string> &inputs = pin.function.variables();
    for (size_t i = 0; i < inputs.size() && known; i++) {
      known = held.count(inputs[i]) > 0;
      if (known && held[inputs[i]])
        assignment |= uint64_t(1) << i;
    }
    if (known)
      held[pin.name] = pin.function.evaluate(assignment) ? 1 : 0;
  }

  CellLeakage leakage(cell);
  std::vector<double> values;
  std::vector<int> constant;
  for (const std::string &name : leakage.variables()) {
    values.push_back(duty.count(name) ? duty[name] : 0.5);
    constant.push_back(held.count(name) ? held[name] : -1);
  }
  std::printf("leakage %.6g\n", leakage.evaluate(values, constant, cell.has_cell_leakage, cell.cell_leakage));
  return 0;
}

// EXPORT COMMANDS

int threadCount(const Arguments &arguments)
{
  double threads = arguments.number("threads", 8);
  if (threads < 1 || threads > 256 || threads != std::floor(threads))
    throw InputError("--threads must be a whole number from 1 to 256");
  return static_cast<int>(threads);
}

std::string outputHeader(const Design &design, const std::string &file)
{
  return "#tympanum-engine\tversion=1\tfile=" + file + ".tsv"
    + "\ttime=ps\tcap=fF\tpower=pW\tlength=um\tres=kohm\tdesign=" + design.design_name
    + "\tnetlist=" + design.netlist_hash;
}

int commandLeakage(const Arguments &arguments, ThreadPool &pool)
{
  ReadOptions options;
  options.timing = false;
  auto design = readExport(arguments.required("export"), pool, options);
  std::printf("leakage %.3f pW\n", design->totalLeakage());
  std::printf("area %.4f um2\n", design->totalArea());
  return 0;
}

int commandVerify(const Arguments &arguments, ThreadPool &pool)
{
  auto design = readExport(arguments.required("export"), pool);
  const Design &d = *design;
  Margins margins;
  Timer timer(*design, pool, margins);
  size_t standard = 0;
  for (size_t inst = 0; inst < d.instances.size(); inst++)
    if (d.isStandardCell(static_cast<int>(inst)))
      standard++;
  std::printf("design %s netlist %s\n", d.design_name.c_str(), d.netlist_hash.c_str());
  std::printf("instances %zu standard_cells %zu pins %zu nets %zu masters %zu\n", d.instances.size(),
              standard, d.pins.size(), d.nets.size(), d.masters.size());
  std::printf("leakage %.3f pW in scene %s\n", d.totalLeakage(), d.scenes[d.leakage_scene].name.c_str());
  std::printf("area %.4f um2\n", d.totalArea());
  if (timer.brokenLoops() > 0)
    std::printf("loop_pins %d\n", timer.brokenLoops());

  // The model reproduces the export before any change.
  timer.fullRetime();
  for (size_t scene = 0; scene < d.scenes.size(); scene++) {
    double worst_late = INFINITY, worst_early = INFINITY, drift = 0.0, gap = 0.0;
    size_t count = d.scene_data[scene].checks.size();
    size_t paired = 0;
    for (size_t row = 0; row < count; row++) {
      double slack = timer.slack(static_cast<int>(scene), static_cast<int>(row));
      double start = d.scene_data[scene].checks[row].slack;
      if (std::isnan(start))
        continue;
      const CheckState &state = timer.scene(static_cast<int>(scene)).checks[row];
      drift = std::max(drift, std::fabs(slack - state.start_slack));
      if (start - state.start_slack > 0.01) {
        paired++;
        gap = std::max(gap, start - static_cast<double>(state.start_slack));
      }
      if (d.scene_data[scene].checks[row].el == Late)
        worst_late = std::min(worst_late, start);
      else
        worst_early = std::min(worst_early, start);
    }
    std::printf("scene %s checks %zu worst_setup %.3f worst_hold %.3f retime_drift %.4f ps\n",
                d.scenes[scene].name.c_str(), count, worst_late, worst_early, drift);
    std::printf("scene %s merged_tag_checks %zu largest_pairing_gap %.3f ps\n", d.scenes[scene].name.c_str(),
                paired, gap);
    if (drift > 0.01)
      throw InputError("retiming the unchanged export moves a slack by " + std::to_string(drift)
                       + " ps in scene " + d.scenes[scene].name);
  }
  return 0;
}

int commandSignatures(const Arguments &arguments, ThreadPool &pool)
{
  ReadOptions options;
  options.timing = false;
  auto design = readExport(arguments.required("export"), pool, options);
  std::vector<std::string> signatures = allSignatures(*design, pool);
  std::vector<int> shares = signatureShares(*design, signatures);
  TsvWriter out(arguments.required("out"), outputHeader(*design, "signatures"),
                {"inst", "name", "master", "signature", "shared", "fixed"});
  for (size_t inst = 0; inst < design->instances.size(); inst++) {
    if (design->instances[inst].master < 0)
      continue;
    std::string fixed = fixedReason(*design, static_cast<int>(inst));
    out.row({std::to_string(inst), design->instances[inst].name, design->instances[inst].master_name,
             signatures[inst], std::to_string(shares[inst]), fixed.empty() ? "-" : fixed});
  }
  out.close();
  std::printf("signatures %zu\n", design->instances.size());
  return 0;
}

// Path resistance from each net's driver to its loads, from the SPEF of
// every corner (the largest is kept).
std::vector<float> pathResistances(const Design &design, ThreadPool &pool)
{
  std::vector<float> resistance(design.pins.size(), NAN);
  // SPEF and OpenSTA escape special characters differently, so names are
  // matched with every escape taken out.
  std::unordered_map<std::string, int> by_name;
  for (size_t pin = 0; pin < design.pins.size(); pin++)
    by_name[unescapeName(design.pins[pin].name)] = static_cast<int>(pin);
  for (const Corner &corner : design.corners) {
    if (corner.spef.empty())
      throw InputError("corners.tsv gives no SPEF for corner " + corner.name
                       + ", which buffer removal needs");
    SpefFile spef = readSpef(corner.spef, &pool);
    for (const SpefNet &net : spef.nets) {
      std::vector<double> no_caps;
      NetDelays delays = reduceNet(net, no_caps);
      for (size_t i = 0; i < net.pins.size(); i++) {
        const SpefPin &pin = net.pins[i];
        std::string name = pin.isPort() ? pin.pin : pin.instance + "/" + pin.pin;
        auto found = by_name.find(unescapeName(name));
        int id = found == by_name.end() ? -1 : found->second;
        if (id < 0)
          continue;
        float value = static_cast<float>(delays.path_resistance[i] * 1e-3);
        resistance[id] = std::isnan(resistance[id]) ? value : std::max(resistance[id], value);
      }
    }
  }
  return resistance;
}

void makeFolder(const std::string &folder)
{
  mkdir(folder.c_str(), 0777);
  struct stat info {};
  if (stat(folder.c_str(), &info) != 0 || !S_ISDIR(info.st_mode))
    throw InputError("cannot create output folder " + folder);
}

void writePredicted(const Design &d, const Timer &timer, const std::string &out)
{
  for (size_t scene = 0; scene < d.scenes.size(); scene++) {
    std::string name = "predicted_" + d.scenes[scene].name;
    TsvWriter file(out + "/" + name + ".tsv", outputHeader(d, name),
                   {"pin", "kind", "el", "rf", "tag", "start", "predicted"});
    const auto &checks = d.scene_data[scene].checks;
    for (size_t row = 0; row < checks.size(); row++) {
      const CheckRow &check = checks[row];
      file.row({d.pins[check.pin].name, checkKindName(check.kind), check.el == Late ? "late" : "early",
                check.rf == Rise ? "r" : "f", d.tags[check.tag], formatNumber(check.slack, 4),
                formatNumber(timer.slack(static_cast<int>(scene), static_cast<int>(row)), 4)});
    }
    file.close();
  }
}

int commandOptimize(const Arguments &arguments, ThreadPool &pool, const RunClock &clock)
{
  std::string out = arguments.required("out");
  std::string phase = arguments.required("phase");
  OptimizeOptions options;
  if (phase == "physical")
    options.phase = Phase::Physical;
  else if (phase == "swap")
    options.phase = Phase::Swap;
  else
    throw InputError("--phase must be physical or swap");
  options.margins.swap = arguments.number("swap-margin", 2.0);
  options.margins.route_setup = arguments.number("route-margin-setup", 10.0);
  options.margins.route_hold = arguments.number("route-margin-hold", 5.0);
  options.margins.electrical = arguments.number("electrical-margin", 0.10);
  if (options.margins.electrical < 0.0 || options.margins.electrical >= 1.0)
    throw InputError("--electrical-margin must be a fraction below 1");
  options.reference = arguments.get("reference", "");
  options.obligations = arguments.get("obligations", "");
  if (!options.obligations.empty() && options.phase != Phase::Swap)
    throw InputError("--obligations applies to the swap phase only");
  options.repair_only = arguments.options.count("repair-only") > 0;
  if (options.repair_only && options.phase != Phase::Swap)
    throw InputError("--repair-only applies to the swap phase only");
  options.lagrangian_iterations = static_cast<int>(arguments.number("iterations", 24));
  std::string path_floors = arguments.get("path-floors", "1");
  if (path_floors != "0" && path_floors != "1")
    throw InputError("--path-floors must be 0 or 1");

  auto design = readExport(arguments.required("export"), pool);
  Design &d = *design;
  makeFolder(out);

  Timer timer(d, pool, options.margins);
  timer.setPinFloors(path_floors == "1");
  bool removals = false;
  if (options.phase == Phase::Physical)
    for (const Instance &instance : d.instances)
      if (instance.candidate && instance.removable != Removable::None)
        removals = true;
  if (removals)
    timer.setPathResistance(pathResistances(d, pool));

  std::vector<std::string> start_masters(d.instances.size());
  for (size_t inst = 0; inst < d.instances.size(); inst++)
    start_masters[inst] = d.instances[inst].master_name;
  std::vector<std::string> signatures = allSignatures(d, pool);
  std::vector<int> shares = signatureShares(d, signatures);
  std::vector<std::string> net_names(d.pins.size());
  for (size_t pin = 0; pin < d.pins.size(); pin++)
    net_names[pin] = d.pins[pin].net >= 0 ? d.nets[d.pins[pin].net].name : "";

  Optimizer optimizer(d, timer, pool, options);
  OptimizeResult result = optimizer.run();

  // CHANGES
  std::map<std::string, int> counts = {{"swap", 0}, {"resize", 0}, {"remove_buffer", 0},
                                       {"remove_pair", 0}, {"vt_lower", 0}, {"upsize", 0}};
  {
    TsvWriter file(out + "/changes.tsv", outputHeader(d, "changes"),
                   {"order", "kind", "inst", "from", "to", "other", "saving", "signature", "shared"});
    int order = 1;
    for (const Move &change : result.changes) {
      std::string kind = moveKindName(change.kind);
      counts[kind]++;
      std::string other = "-";
      std::string to = change.to >= 0 ? d.masters[change.to].name : "-";
      if (change.kind == MoveKind::RemoveBuffer) {
        for (int pin : d.instances[change.inst].pins)
          if (d.pins[pin].dir == SignalDirection::In)
            other = net_names[pin];
      }
      else if (change.kind == MoveKind::RemovePair)
        other = d.instances[change.inst2].name;
      else if (change.kind == MoveKind::VtLower && result.repaired_checks.count(change.inst))
        other = result.repaired_checks.at(change.inst);
      file.row({std::to_string(order++), kind, d.instances[change.inst].name, start_masters[change.inst], to,
                other, formatNumber(change.saving, 3), signatures[change.inst], std::to_string(shares[change.inst])});
    }
    file.close();
  }
  {
    TsvWriter file(out + "/left_alone.tsv", outputHeader(d, "left_alone"), {"inst", "master", "reason", "detail"});
    for (auto &[inst, entry] : result.left_alone)
      file.row({d.instances[inst].name, d.instances[inst].master_name, entry.reason,
                entry.detail.empty() ? "-" : entry.detail});
    file.close();
  }
  writePredicted(d, timer, out);
  if (options.phase == Phase::Swap) {
    TsvWriter file(out + "/obligations.tsv", outputHeader(d, "obligations"),
                   {"scene", "pin", "kind", "tag", "target", "start", "predicted", "status", "reason", "repair"});
    for (const ObligationStatus &status : result.obligation_status) {
      std::string repair;
      for (int inst : status.repair)
        repair += (repair.empty() ? "" : ",") + d.instances[inst].name;
      file.row({d.scenes[status.scene].name, d.pins[status.pin].name, status.kind, status.tag,
                status.electrical ? formatNumber(status.target, 4) : "", formatNumber(status.start, 4),
                formatNumber(status.predicted, 4), status.met ? "met" : "unmet", status.reason, repair});
    }
    file.close();
  }
  {
    TsvWriter file(out + "/summary.tsv", outputHeader(d, "summary"), {"key", "value"});
    file.row({"phase", phase});
    file.row({"leakage_start", formatNumber(result.leakage_start, 3)});
    file.row({"leakage_predicted", formatNumber(result.leakage_predicted, 3)});
    double saved = result.leakage_start > 0.0 ? 100.0 * (1.0 - result.leakage_predicted / result.leakage_start) : 0.0;
    file.row({"leakage_saved_percent", formatNumber(saved, 3)});
    file.row({"area_start", formatNumber(result.area_start, 4)});
    file.row({"area_predicted", formatNumber(result.area_predicted, 4)});
    for (auto &[kind, count] : counts)
      file.row({kind, std::to_string(count)});
    file.row({"left_alone", std::to_string(result.left_alone.size())});
    file.row({"obligations", std::to_string(result.obligations)});
    file.row({"obligations_unmet", std::to_string(result.obligations_unmet)});
    file.row({"swap_margin", formatNumber(options.margins.swap, 3)});
    file.row({"route_margin_setup", formatNumber(options.margins.route_setup, 3)});
    file.row({"route_margin_hold", formatNumber(options.margins.route_hold, 3)});
    file.row({"electrical_margin", formatNumber(options.margins.electrical, 3)});
    file.row({"path_floors", path_floors});
    file.row({"repair_only", options.repair_only ? "1" : "0"});
    file.row({"wall_s", formatNumber(clock.seconds(), 1)});
    file.row({"peak_mb", formatNumber(peakMemoryMegabytes(), 0)});
    file.row({"threads", std::to_string(pool.size())});
    file.close();
  }
  std::printf("leakage_start %.3f pW\nleakage_predicted %.3f pW\nchanges %zu\nleft_alone %zu\n",
              result.leakage_start, result.leakage_predicted, result.changes.size(), result.left_alone.size());
  return 0;
}

int commandReplay(const Arguments &arguments, ThreadPool &pool)
{
  std::string out = arguments.required("out");
  std::string changes_path = arguments.required("changes");
  auto design = readExport(arguments.required("export"), pool);
  Design &d = *design;
  std::vector<ChangeRow> changes = readChangeSet(d, changes_path);
  makeFolder(out);

  Margins margins;
  Timer timer(d, pool, margins);
  bool removals = std::any_of(changes.begin(), changes.end(),
                              [](const ChangeRow &change) { return isRemoval(change.kind); });
  if (removals)
    timer.setPathResistance(pathResistances(d, pool));
  double leakage_start = d.totalLeakage();
  applyChangeSet(timer, changes);
  writePredicted(d, timer, out);

  std::map<std::string, int> counts;
  for (const ChangeRow &change : changes)
    counts[moveKindName(change.kind)]++;
  std::printf("changes %zu\n", changes.size());
  for (auto &[kind, count] : counts)
    std::printf("%s %d\n", kind.c_str(), count);
  std::printf("leakage_start %.3f pW\nleakage_predicted %.3f pW\n", leakage_start, d.totalLeakage());
  return 0;
}

int commandErrors(const Arguments &arguments, ThreadPool &pool)
{
  ErrorOptions options;
  options.route_setup = arguments.number("route-margin-setup", options.route_setup);
  options.route_hold = arguments.number("route-margin-hold", options.route_hold);
  options.swap_margin = arguments.number("swap-margin", options.swap_margin);
  options.near_setup = arguments.number("near-floor-setup", options.near_setup);
  options.near_hold = arguments.number("near-floor-hold", options.near_hold);
  std::string start_folder = arguments.required("export");
  std::string after_folder = arguments.required("after");
  std::string predicted = arguments.required("predicted");
  std::string changes_path = arguments.get("changes", "");

  auto start = readExport(start_folder, pool);
  auto after = readExport(after_folder, pool);
  std::vector<uint8_t> cone;
  if (!changes_path.empty()) {
    std::vector<ChangeRow> changes = readChangeSet(*start, changes_path);
    Margins margins;
    Timer timer(*start, pool, margins);
    cone = changeCone(timer, changes);
  }
  reportErrors(*start, *after, predicted, changes_path.empty() ? nullptr : &cone, options);
  return 0;
}

}  // namespace

int main(int argc, char **argv)
{
  RunClock clock;
  int status = 0;
  int threads = 1;
  try {
    Arguments arguments = parseArguments(argc, argv);
    bool export_command = arguments.command == "optimize" || arguments.command == "leakage"
      || arguments.command == "signatures" || arguments.command == "verify"
      || arguments.command == "replay" || arguments.command == "errors";
    if (export_command) {
      threads = threadCount(arguments);
      ThreadPool pool(threads);
      if (arguments.command == "optimize")
        status = commandOptimize(arguments, pool, clock);
      else if (arguments.command == "leakage")
        status = commandLeakage(arguments, pool);
      else if (arguments.command == "signatures")
        status = commandSignatures(arguments, pool);
      else if (arguments.command == "replay")
        status = commandReplay(arguments, pool);
      else if (arguments.command == "errors")
        status = commandErrors(arguments, pool);
      else
        status = commandVerify(arguments, pool);
    }
    else if (arguments.command == "table")
      status = commandTable(arguments);
    else if (arguments.command == "cell-leakage")
      status = commandCellLeakage(arguments);
    else
      throw InputError("unknown command " + arguments.command);
  }
  catch (const InputError &error) {
    std::fprintf(stderr, "tympanum-engine: error: %s\n", error.what());
    status = 2;
  }
  catch (const std::exception &error) {
    std::fprintf(stderr, "tympanum-engine: internal error: %s\n", error.what());
    status = 1;
  }
  std::fflush(stdout);
  std::printf("tympanum-engine: wall %.1f s, peak %.0f MB, threads %d\n", clock.seconds(),
              peakMemoryMegabytes(), threads);
  return status;
}
