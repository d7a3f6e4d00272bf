#include "design.hh"

#include <algorithm>
#include <atomic>
#include <cctype>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

#include "hash.hh"
#include "parallel.hh"
#include "text_file.hh"
#include "tsv.hh"

namespace tympanum {

// NAMES

const char *checkKindName(CheckKind kind)
{
  switch (kind) {
  case CheckKind::Setup: return "setup";
  case CheckKind::Hold: return "hold";
  case CheckKind::Recovery: return "recovery";
  case CheckKind::Removal: return "removal";
  case CheckKind::MaxDelay: return "max_delay";
  case CheckKind::MinDelay: return "min_delay";
  case CheckKind::OutputSetup: return "output_setup";
  case CheckKind::OutputHold: return "output_hold";
  case CheckKind::GatingSetup: return "gating_setup";
  case CheckKind::GatingHold: return "gating_hold";
  }
  return "?";
}

bool isLateCheck(CheckKind kind)
{
  return kind == CheckKind::Setup || kind == CheckKind::Recovery || kind == CheckKind::MaxDelay
    || kind == CheckKind::OutputSetup || kind == CheckKind::GatingSetup;
}

namespace {

CheckKind parseCheckKind(const TsvTable &table, size_t row, std::string_view text)
{
  static const std::map<std::string_view, CheckKind> kinds = {
    {"setup", CheckKind::Setup}, {"hold", CheckKind::Hold},
    {"recovery", CheckKind::Recovery}, {"removal", CheckKind::Removal},
    {"max_delay", CheckKind::MaxDelay}, {"min_delay", CheckKind::MinDelay},
    {"output_setup", CheckKind::OutputSetup}, {"output_hold", CheckKind::OutputHold},
    {"gating_setup", CheckKind::GatingSetup}, {"gating_hold", CheckKind::GatingHold}};
  auto found = kinds.find(text);
  if (found == kinds.end())
    table.fail(row, "unknown check kind " + std::string(text));
  return found->second;
}

uint8_t parseRf(const TsvTable &table, size_t row, std::string_view text)
{
  if (text == "r" || text == "rise")
    return Rise;
  if (text == "f" || text == "fall")
    return Fall;
  table.fail(row, "transition must be r or f, not " + std::string(text));
}

uint8_t parseEl(const TsvTable &table, size_t row, std::string_view text)
{
  if (text == "late" || text == "max")
    return Late;
  if (text == "early" || text == "min")
    return Early;
  table.fail(row, "analysis must be late or early, not " + std::string(text));
}

std::string resolvePath(const std::string &folder, const std::string &path)
{
  if (!path.empty() && path[0] == '/')
    return path;
  return folder + "/" + path;
}

// EXPORT HEADER

class HeaderCheck {
public:
  explicit HeaderCheck(std::string folder) : folder_(std::move(folder)) {}

  TsvTable read(const std::string &name)
  {
    TsvTable table = TsvTable::read(folder_ + "/" + name, true);
    check(table, name);
    return table;
  }

  void check(const TsvTable &table, const std::string &name)
  {
    const std::string &path = table.path();
    if (table.headerTag() != "tympanum-export")
      throw InputError(path + ": header is not #tympanum-export");
    auto field = [&](const char *key) {
      auto found = table.header().find(key);
      if (found == table.header().end())
        throw InputError(path + ": header has no " + key + " field");
      return found->second;
    };
    if (field("version") != "1")
      throw InputError(path + ": export version " + field("version") + ", the engine reads version 1");
    static const std::pair<const char *, const char *> units[] = {
      {"time", "ps"}, {"cap", "fF"}, {"power", "pW"}, {"length", "um"}, {"res", "kohm"}};
    for (auto &[key, unit] : units)
      if (field(key) != unit)
        throw InputError(path + ": " + key + " unit is " + field(key) + ", expected " + unit);
    std::string file = field("file");
    std::string stem = name.substr(0, name.rfind('.'));
    if (file != name && file != stem)
      throw InputError(path + ": header names file " + file);
    std::string netlist = field("netlist");
    std::string design = field("design");
    if (netlist_.empty()) {
      netlist_ = netlist;
      design_ = design;
      first_ = path;
    }
    else if (netlist != netlist_)
      throw InputError(path + ": netlist hash " + netlist + " differs from " + netlist_ + " in " + first_);
    else if (design != design_)
      throw InputError(path + ": design " + design + " differs from " + design_ + " in " + first_);
  }

  const std::string &netlist() const { return netlist_; }
  const std::string &design() const { return design_; }

private:
  std::string folder_;
  std::string netlist_;
  std::string design_;
  std::string first_;
};

// SDC DERATES

void readDerates(Scene &scene, const std::string &path)
{
  std::ifstream file(path);
  if (!file)
    throw InputError("cannot read SDC " + path + " of scene " + scene.name);
  std::string line;
  std::string statement;
  while (std::getline(file, line)) {
    if (!line.empty() && line.back() == '\\') {
      line.pop_back();
      statement += line + " ";
      continue;
    }
    statement += line;
    std::istringstream words(statement);
    statement.clear();
    std::string word;
    if (!(words >> word) || word != "set_timing_derate")
      continue;
    bool early = false, late = false, cell = false, net = false, objects = false, clock_only = false;
    double value = NAN;
    while (words >> word) {
      if (word == "-early")
        early = true;
      else if (word == "-late")
        late = true;
      else if (word == "-cell_delay")
        cell = true;
      else if (word == "-net_delay")
        net = true;
      else if (word == "-clock")
        clock_only = true;
      else if (word == "-cell_check" || word == "-data" || word == "-rise" || word == "-fall")
        continue;
      else if (!word.empty() && word[0] == '[')
        objects = true;
      else if (std::isnan(value)) {
        char *end = nullptr;
        double number = std::strtod(word.c_str(), &end);
        if (end != word.c_str() && *end == '\0')
          value = number;
      }
    }
    // Derates on named objects or on the clock network alone do not
    // touch the data arcs that the engine retimes.
    if (std::isnan(value) || objects || clock_only)
      continue;
    if (!early && !late)
      early = late = true;
    if (!cell && !net)
      cell = net = true;
    for (int el : {Late, Early}) {
      if ((el == Late && !late) || (el == Early && !early))
        continue;
      if (cell)
        scene.cell_derate[el] = static_cast<float>(value);
      if (net)
        scene.net_derate[el] = static_cast<float>(value);
    }
  }
}

// MASTER NAMES

int vtRank(const std::string &vt)
{
  if (vt == "SL")
    return 0;
  if (vt == "L")
    return 1;
  if (vt == "R")
    return 2;
  return -1;
}

double driveStrength(const std::string &drive)
{
  // x1p5 is 1.5, xp33 is 0.33
  std::string text = drive;
  if (!text.empty() && (text[0] == 'x' || text[0] == 'X'))
    text = text.substr(1);
  std::replace(text.begin(), text.end(), 'p', '.');
  if (!text.empty() && text[0] == '.')
    text = "0" + text;
  char *end = nullptr;
  double value = std::strtod(text.c_str(), &end);
  return end == text.c_str() ? 0.0 : value;
}

}  // namespace

// DESIGN QUERIES

int Design::findMaster(const std::string &name) const
{
  auto found = master_index.find(name);
  return found == master_index.end() ? -1 : found->second;
}

int Design::findPin(const std::string &name) const
{
  auto found = pin_index.find(name);
  return found == pin_index.end() ? -1 : found->second;
}

int Design::findInstance(const std::string &name) const
{
  auto found = instance_index.find(name);
  return found == instance_index.end() ? -1 : found->second;
}

int Design::findTag(const std::string &name) const
{
  auto found = tag_index.find(name);
  return found == tag_index.end() ? -1 : found->second;
}

int Design::internTag(const std::string &name)
{
  auto found = tag_index.find(name);
  if (found != tag_index.end())
    return found->second;
  int index = static_cast<int>(tags.size());
  tags.push_back(name);
  tag_index.emplace(name, index);
  return index;
}

const LibertyCell *Design::cell(int inst, int corner) const
{
  int master = instances[inst].master;
  return master < 0 ? nullptr : masters[master].cells[corner];
}

bool Design::isStandardCell(int inst) const
{
  const Instance &instance = instances[inst];
  if (instance.master < 0 || instance.removed || (instance.flags & (FlagMacro | FlagPhysical)))
    return false;
  const LibertyCell *view = masters[instance.master].cells[cornerOf(leakage_scene)];
  return view && !view->is_memory && !view->is_macro && !view->interface_timing;
}

float Design::pinCapacitance(int pin, int master, int corner, int rf, int el) const
{
  if (master < 0)
    return 0.0f;
  const LibertyCell *view = masters[master].cells[corner];
  if (!view)
    return 0.0f;
  const LibertyPin *port = view->pin(pins[pin].port);
  if (!port)
    return 0.0f;
  return port->capacitance[rf][el == Late ? 1 : 0];
}

double Design::instanceLeakage(int inst, int master) const
{
  if (master < 0 || !masters[master].leakage)
    return 0.0;
  const Instance &instance = instances[inst];
  const LibertyCell *view = masters[master].cells[cornerOf(leakage_scene)];

  // Duties of the cell's own pins from the export. An output that the export
  // leaves out takes the probability of its function of the inputs. OpenSTA
  // uses a simulated output duty where one is annotated, and that differs
  // from the function's probability wherever the inputs are correlated.
  std::unordered_map<std::string, double> pin_duty;
  for (int pin : instance.pins) {
    const Pin &entry = pins[pin];
    if (!std::isnan(duty[pin]))
      pin_duty[entry.port] = duty[pin];
  }
  for (const LibertyPin &port : view->pins)
    if (port.isInput() && !pin_duty.count(port.name))
      pin_duty[port.name] = 0.5;
  auto probability = [&](const Expression &expression) {
    std::vector<double> values;
    for (const std::string &name : expression.variables()) {
      auto found = pin_duty.find(name);
      values.push_back(found == pin_duty.end() ? 0.5 : found->second);
    }
    return expression.probability(values);
  };
  for (const Storage &storage : view->storage) {
    double data = probability(storage.data);
    if (!storage.output.empty() && !pin_duty.count(storage.output))
      pin_duty[storage.output] = data;
    if (!storage.output_inverted.empty() && !pin_duty.count(storage.output_inverted))
      pin_duty[storage.output_inverted] = 1.0 - data;
  }
  for (const LibertyPin &port : view->pins)
    if (port.direction == PinDirection::Output && !pin_duty.count(port.name))
      pin_duty[port.name] = port.function.empty() ? 0.5 : probability(port.function);

  // Pins that the logic simulation holds. OpenSTA books a state whose
  // condition they make true at its full value, whatever the duties say.
  std::unordered_map<std::string, int> pin_logic;
  for (int pin : instance.pins)
    if (logic[pin] >= 0)
      pin_logic[pins[pin].port] = logic[pin];
  if (!pin_logic.empty())
    for (const LibertyPin &port : view->pins) {
      if (port.direction != PinDirection::Output || port.function.empty() || pin_logic.count(port.name))
        continue;
      uint64_t assignment = 0;
      bool known = true;
      const std::vector<std::string> &inputs = port.function.variables();
      for (size_t i = 0; i < inputs.size() && known; i++) {
        auto found = pin_logic.find(inputs[i]);
        known = found != pin_logic.end();
        if (known && found->second)
          assignment |= uint64_t(1) << i;
      }
      if (known)
        pin_logic[port.name] = port.function.evaluate(assignment) ? 1 : 0;
    }

  const CellLeakage &model = *masters[master].leakage;
  std::vector<double> values;
  std::vector<int> constant;
  for (const std::string &name : model.variables()) {
    auto found = pin_duty.find(name);
    values.push_back(found == pin_duty.end() ? 0.5 : found->second);
    if (!pin_logic.empty()) {
      auto held = pin_logic.find(name);
      constant.push_back(held == pin_logic.end() ? -1 : held->second);
    }
  }
  return model.evaluate(values, constant, view->has_cell_leakage, view->cell_leakage);
}

double Design::totalLeakage() const
{
  double total = 0.0;
  for (size_t inst = 0; inst < instances.size(); inst++)
    if (isStandardCell(static_cast<int>(inst)))
      total += instanceLeakage(static_cast<int>(inst), instances[inst].master);
  return total;
}

double Design::totalArea() const
{
  double total = 0.0;
  for (size_t inst = 0; inst < instances.size(); inst++)
    if (isStandardCell(static_cast<int>(inst)))
      total += masters[instances[inst].master].area;
  return total;
}

std::string netlistHash(const Design &design)
{
  std::vector<std::string> lines;
  lines.reserve(design.instances.size() + design.nets.size());
  for (const Instance &instance : design.instances)
    lines.push_back(instance.name + " " + instance.master_name);
  std::vector<std::vector<std::string>> net_pins(design.nets.size());
  for (const Pin &pin : design.pins)
    if (pin.net >= 0)
      net_pins[pin.net].push_back(pin.name);
  for (size_t net = 0; net < design.nets.size(); net++) {
    std::sort(net_pins[net].begin(), net_pins[net].end());
    std::string line = design.nets[net].name;
    for (const std::string &pin : net_pins[net])
      line += " " + pin;
    lines.push_back(std::move(line));
  }
  std::sort(lines.begin(), lines.end());
  std::string text;
  for (size_t i = 0; i < lines.size(); i++) {
    if (i)
      text += '\n';
    text += lines[i];
  }
  return hex64(fnv1a64(text));
}

// CLOCK NETWORK

// Nets that reach a Liberty clock pin through buffers, inverters and clock
// gates, and nets fed from a clock net through combinational cells, are
// clock nets whatever nets.tsv says, so that no cell on the clock tree (a
// CTS load cell, say) is ever changed.
void markClockNetwork(Design &d)
{
  int corner = d.cornerOf(d.leakage_scene);
  std::vector<int> pending;
  for (size_t pin = 0; pin < d.pins.size(); pin++) {
    const Pin &entry = d.pins[pin];
    if (entry.inst < 0 || entry.net < 0 || entry.dir == SignalDirection::Out)
      continue;
    const LibertyCell *cell = d.cell(entry.inst, corner);
    const LibertyPin *port = cell ? cell->pin(entry.port) : nullptr;
    if (port && port->is_clock)
      pending.push_back(entry.net);
  }
  for (size_t net = 0; net < d.nets.size(); net++)
    if (d.nets[net].clock)
      pending.push_back(static_cast<int>(net));
  std::vector<uint8_t> seen(d.nets.size(), 0);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    if (seen[net])
      continue;
    seen[net] = 1;
    d.nets[net].clock = true;
    int driver = d.nets[net].driver;
    if (driver < 0 || d.pins[driver].inst < 0)
      continue;
    int inst = d.pins[driver].inst;
    const LibertyCell *cell = d.cell(inst, corner);
    if (!cell || cell->is_memory || cell->is_macro)
      continue;
    int inputs = 0;
    for (int pin : d.instances[inst].pins)
      if (d.pins[pin].dir != SignalDirection::Out)
        inputs++;
    if (inputs != 1 && !cell->is_clock_gate)
      continue;
    if (cell->is_sequential && !cell->is_clock_gate)
      continue;
    for (int pin : d.instances[inst].pins) {
      if (d.pins[pin].dir == SignalDirection::Out || d.pins[pin].net < 0)
        continue;
      const LibertyPin *port = cell->pin(d.pins[pin].port);
      if (cell->is_clock_gate && !(port && port->is_clock))
        continue;
      pending.push_back(d.pins[pin].net);
    }
  }

  // Forward from every clock net through combinational cells and clock
  // gates, which catches a gate on the clock path (an AO21 clock gate, say)
  // that the walk back from the clock pins stops at.
  for (size_t net = 0; net < d.nets.size(); net++)
    if (d.nets[net].clock)
      pending.push_back(static_cast<int>(net));
  std::fill(seen.begin(), seen.end(), 0);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    if (seen[net])
      continue;
    seen[net] = 1;
    d.nets[net].clock = true;
    for (int load : d.nets[net].loads) {
      int inst = d.pins[load].inst;
      if (inst < 0)
        continue;
      const LibertyCell *cell = d.cell(inst, corner);
      if (!cell || cell->is_memory || cell->is_macro || (cell->is_sequential && !cell->is_clock_gate))
        continue;
      if (d.instances[inst].flags & (FlagSequential | FlagMacro))
        continue;
      for (int pin : d.instances[inst].pins)
        if (d.pins[pin].dir != SignalDirection::In && d.pins[pin].net >= 0)
          pending.push_back(d.pins[pin].net);
    }
  }
}

// FAMILIES

namespace {

// Same pins and, output by output, the same function of the inputs.
bool sameFunction(const LibertyCell &a, const LibertyCell &b, std::string &why)
{
  std::vector<std::string> inputs, outputs;
  for (const LibertyPin &pin : a.pins)
    (pin.isOutput() ? outputs : inputs).push_back(pin.name);
  for (const LibertyPin &pin : b.pins) {
    const LibertyPin *other = a.pin(pin.name);
    if (!other || other->isOutput() != pin.isOutput()) {
      why = "pin " + pin.name + " differs";
      return false;
    }
  }
  if (a.pins.size() != b.pins.size()) {
    why = "the pin lists differ";
    return false;
  }
  if (inputs.size() > 16)
    return true;
  for (const std::string &output : outputs) {
    const Expression &fa = a.pin(output)->function;
    const Expression &fb = b.pin(output)->function;
    if (fa.empty() != fb.empty()) {
      why = "output " + output + " has a function in one cell only";
      return false;
    }
    if (fa.empty())
      continue;
    for (uint64_t row = 0; row < (uint64_t(1) << inputs.size()); row++) {
      auto value = [&](const Expression &f) {
        uint64_t assignment = 0;
        for (size_t v = 0; v < f.variables().size(); v++) {
          auto at = std::find(inputs.begin(), inputs.end(), f.variables()[v]);
          if (at != inputs.end() && ((row >> (at - inputs.begin())) & 1))
            assignment |= uint64_t(1) << v;
        }
        return f.evaluate(assignment);
      };
      if (value(fa) != value(fb)) {
        why = "output " + output + " computes another function";
        return false;
      }
    }
  }
  return true;
}

}  // namespace

// READING

std::unique_ptr<Design> readExport(const std::string &folder, ThreadPool &pool,
                                   const ReadOptions &options)
{
  auto design = std::make_unique<Design>();
  Design &d = *design;
  d.folder = folder;
  HeaderCheck headers(folder);

  // MANIFEST
  TsvTable manifest = headers.read("manifest.tsv");
  d.design_name = headers.design();
  d.netlist_hash = headers.netlist();
  std::map<std::string, std::string> meta;
  std::vector<std::pair<std::string, std::string>> sums;
  {
    int kind = manifest.column("kind");
    int name = manifest.column("name");
    int value = manifest.column("value");
    for (size_t row = 0; row < manifest.rows(); row++) {
      std::string kind_text = manifest.string(row, kind);
      if (kind_text == "meta")
        meta[manifest.string(row, name)] = manifest.string(row, value);
      else if (kind_text == "file")
        sums.emplace_back(manifest.string(row, name), manifest.string(row, value));
      else
        manifest.fail(row, "unknown manifest row kind " + kind_text);
    }
  }
  if (meta.count("version") && meta["version"] != "1")
    throw InputError(folder + "/manifest.tsv: export version " + meta["version"]);
  if (meta.count("netlist") && meta["netlist"] != d.netlist_hash)
    throw InputError(folder + "/manifest.tsv: meta netlist " + meta["netlist"]
                     + " differs from the header's " + d.netlist_hash);
  d.leakage_scene_name = meta.count("leakage_scene") ? meta["leakage_scene"] : "";

  std::vector<std::string> mismatches(sums.size());
  pool.forEach(sums.size(), [&](size_t i, int) {
    std::string actual = sha256File(folder + "/" + sums[i].first);
    std::string expected = sums[i].second;
    std::transform(expected.begin(), expected.end(), expected.begin(),
                   [](unsigned char c) { return std::tolower(c); });
    if (actual != expected)
      mismatches[i] = sums[i].first + " has SHA-256 " + actual + ", the manifest says " + sums[i].second;
  }, 1);
  for (const std::string &mismatch : mismatches)
    if (!mismatch.empty())
      throw InputError(folder + ": " + mismatch);
  std::set<std::string> listed;
  for (auto &[name, sum] : sums)
    listed.insert(name);
  // Every listed table must carry a matching header, whether read here or not.
  for (auto &[name, sum] : sums) {
    if (name.size() < 4 || name.compare(name.size() - 4, 4, ".tsv") != 0)
      continue;
    std::ifstream file(folder + "/" + name);
    std::string line;
    if (!std::getline(file, line))
      throw InputError(folder + "/" + name + ": empty or unreadable");
    std::string text = line + "\n-\n";
    TsvTable table = TsvTable::parse(folder + "/" + name, text, true);
    headers.check(table, name);
  }
  auto readListed = [&](const std::string &name) {
    if (!listed.count(name))
      throw InputError(folder + "/manifest.tsv lists no SHA-256 for " + name);
    return headers.read(name);
  };

  // CORNERS AND SCENES
  {
    TsvTable table = readListed("corners.tsv");
    int corner = table.column("corner"), role = table.column("role");
    int kind = table.column("kind"), path = table.column("path");
    for (size_t row = 0; row < table.rows(); row++) {
      std::string name = table.string(row, corner);
      auto found = std::find_if(d.corners.begin(), d.corners.end(),
                                [&](const Corner &entry) { return entry.name == name; });
      if (found == d.corners.end()) {
        d.corners.push_back({name, table.string(row, role), {}, ""});
        found = d.corners.end() - 1;
      }
      std::string kind_text = table.string(row, kind);
      if (kind_text == "liberty")
        found->liberty.push_back(resolvePath(folder, table.string(row, path)));
      else if (kind_text == "spef")
        found->spef = resolvePath(folder, table.string(row, path));
      else
        table.fail(row, "unknown corner file kind " + kind_text);
    }
  }
  {
    TsvTable table = readListed("scenes.tsv");
    int scene = table.column("scene"), mode = table.column("mode");
    int corner = table.column("corner"), sdc = table.column("sdc");
    for (size_t row = 0; row < table.rows(); row++) {
      Scene entry;
      entry.name = table.string(row, scene);
      entry.mode = table.string(row, mode);
      entry.corner = table.string(row, corner);
      entry.sdc = resolvePath(folder, table.string(row, sdc));
      for (size_t i = 0; i < d.corners.size(); i++)
        if (d.corners[i].name == entry.corner)
          entry.corner_index = static_cast<int>(i);
      if (entry.corner_index < 0)
        table.fail(row, "scene " + entry.name + " names unknown corner " + entry.corner);
      readDerates(entry, entry.sdc);
      d.scenes.push_back(std::move(entry));
    }
    if (d.scenes.empty())
      throw InputError(folder + "/scenes.tsv has no scene");
  }
  for (size_t i = 0; i < d.scenes.size(); i++)
    if (d.scenes[i].name == d.leakage_scene_name)
      d.leakage_scene = static_cast<int>(i);
  if (d.leakage_scene < 0) {
    // The first mode at the fast corner.
    for (size_t i = 0; i < d.scenes.size() && d.leakage_scene < 0; i++)
      if (d.corners[d.scenes[i].corner_index].role == "fast")
        d.leakage_scene = static_cast<int>(i);
    if (!d.leakage_scene_name.empty() || d.leakage_scene < 0)
      throw InputError(folder + ": leakage scene " + d.leakage_scene_name + " is not a scene");
  }

  // LIBRARY
  std::map<std::string, std::set<std::string>> wanted;
  std::vector<std::tuple<int, int, std::string, std::string>> views;  // master, corner, path, cell
  {
    TsvTable table = readListed("library.tsv");
    int master = table.column("master"), corner = table.column("corner");
    int liberty = table.column("liberty"), cell = table.column("cell"), area = table.column("area");
    int family = table.column("family"), vt = table.column("vt"), drive = table.column("drive");
    for (size_t row = 0; row < table.rows(); row++) {
      std::string name = table.string(row, master);
      int index = d.findMaster(name);
      if (index < 0) {
        index = static_cast<int>(d.masters.size());
        d.masters.emplace_back();
        Master &entry = d.masters.back();
        entry.name = name;
        entry.family = table.string(row, family);
        entry.vt = table.string(row, vt);
        entry.drive = table.string(row, drive);
        entry.area = static_cast<float>(table.number(row, area));
        entry.vt_rank = vtRank(entry.vt);
        entry.drive_strength = driveStrength(entry.drive);
        entry.cells.assign(d.corners.size(), nullptr);
        entry.exported_caps.resize(d.corners.size());
        d.master_index[name] = index;
      }
      std::string corner_name = table.string(row, corner);
      int corner_index = -1;
      for (size_t i = 0; i < d.corners.size(); i++)
        if (d.corners[i].name == corner_name)
          corner_index = static_cast<int>(i);
      if (corner_index < 0)
        table.fail(row, "unknown corner " + corner_name);
      std::string path = resolvePath(folder, table.string(row, liberty));
      std::string cell_name = table.string(row, cell);
      wanted[path].insert(cell_name);
      views.emplace_back(index, corner_index, path, cell_name);
    }
  }
  {
    std::vector<std::string> paths;
    for (auto &[path, cells] : wanted)
      paths.push_back(path);
    d.libraries.resize(paths.size());
    pool.forEach(paths.size(), [&](size_t i, int) {
      LibertyReadOptions read_options;
      for (const std::string &cell : wanted[paths[i]])
        read_options.cells.insert(cell);
      d.libraries[i] = readLiberty(paths[i], read_options);
    }, 1);
    std::map<std::string, const LibertyLibrary *> by_path;
    for (size_t i = 0; i < paths.size(); i++)
      by_path[paths[i]] = d.libraries[i].get();
    for (auto &[master, corner, path, cell_name] : views) {
      const LibertyCell *view = by_path[path]->findCell(cell_name);
      if (!view)
        throw InputError(path + " has no cell " + cell_name + " (library.tsv, master "
                         + d.masters[master].name + ")");
      d.masters[master].cells[corner] = view;
    }
  }
  {
    TsvTable table = readListed("libpins.tsv");
    int master = table.column("master"), corner = table.column("corner"), pin = table.column("pin");
    int rise = table.column("cap_rise"), fall = table.column("cap_fall");
    for (size_t row = 0; row < table.rows(); row++) {
      int index = d.findMaster(table.string(row, master));
      if (index < 0)
        table.fail(row, "master " + table.string(row, master) + " is not in library.tsv");
      std::string corner_name = table.string(row, corner);
      int corner_index = -1;
      for (size_t i = 0; i < d.corners.size(); i++)
        if (d.corners[i].name == corner_name)
          corner_index = static_cast<int>(i);
      if (corner_index < 0)
        table.fail(row, "unknown corner " + corner_name);
      std::string pin_name = table.string(row, pin);
      float cap_rise = static_cast<float>(table.number(row, rise));
      float cap_fall = static_cast<float>(table.number(row, fall));
      d.masters[index].exported_caps[corner_index][pin_name] = {cap_rise, cap_fall};

      // The engine's own reading of the Liberty must agree with OpenSTA's.
      const LibertyCell *view = d.masters[index].cells[corner_index];
      if (!view)
        table.fail(row, "no Liberty view of " + d.masters[index].name + " at " + corner_name);
      const LibertyPin *port = view->pin(pin_name);
      if (!port)
        table.fail(row, view->file + " cell " + view->name + " has no pin " + pin_name);
      auto differs = [](float mine, float theirs) {
        if (std::isnan(theirs))
          return false;
        return std::fabs(mine - theirs) > 0.001f * std::max(std::fabs(theirs), 1e-6f);
      };
      if (port->isInput()
          && (differs(port->riseCapacitance(true), cap_rise)
              || differs(port->fallCapacitance(true), cap_fall)))
        table.fail(row, "pin capacitance of " + view->name + "/" + pin_name + " at " + corner_name
                   + " reads " + std::to_string(port->riseCapacitance(true)) + "/"
                   + std::to_string(port->fallCapacitance(true)) + " fF from " + view->file
                   + ", OpenSTA exported " + table.string(row, rise) + "/" + table.string(row, fall));
    }
  }
  // Masters of one family must be interchangeable.
  int leakage_corner = d.cornerOf(d.leakage_scene);
  {
    std::map<std::string, int> first_of_family;
    for (size_t m = 0; m < d.masters.size(); m++) {
      const Master &master = d.masters[m];
      const LibertyCell *cell = master.cells[leakage_corner];
      if (!cell || master.family.empty() || master.family == "-")
        continue;
      auto found = first_of_family.find(master.family);
      if (found == first_of_family.end()) {
        first_of_family[master.family] = static_cast<int>(m);
        continue;
      }
      const Master &reference = d.masters[found->second];
      std::string why;
      if (!sameFunction(*reference.cells[leakage_corner], *cell, why))
        throw InputError("family " + master.family + ": " + master.name + " is not interchangeable with "
                         + reference.name + " (" + why + ")");
    }
  }
  for (Master &master : d.masters)
    if (master.cells[leakage_corner])
      master.leakage = std::make_unique<CellLeakage>(*master.cells[leakage_corner]);

  // NETLIST
  {
    TsvTable table = readListed("instances.tsv");
    int inst = table.column("inst"), name = table.column("name"), master = table.column("master");
    int x = table.column("x"), y = table.column("y"), orient = table.column("orient");
    int status = table.column("status"), flags = table.column("flags");
    d.instances.resize(table.rows());
    for (size_t row = 0; row < table.rows(); row++) {
      long index = table.integer(row, inst);
      if (index != static_cast<long>(row))
        table.fail(row, "instance ids must count from 0 in order");
      Instance &entry = d.instances[row];
      entry.name = table.string(row, name);
      entry.master_name = table.string(row, master);
      entry.master = d.findMaster(entry.master_name);
      entry.x = static_cast<float>(table.number(row, x));
      entry.y = static_cast<float>(table.number(row, y));
      entry.orient = table.string(row, orient);
      entry.status = table.string(row, status);
      std::string flag_text = table.string(row, flags);
      static const std::map<std::string, uint32_t> names = {
        {"physical", FlagPhysical}, {"macro", FlagMacro}, {"sequential", FlagSequential},
        {"clock_gate", FlagClockGate}, {"clock", FlagClock}, {"dont_touch", FlagDontTouch},
        {"port_buffer", FlagPortBuffer}, {"fixed", FlagFixed}};
      if (flag_text != "-") {
        std::stringstream list(flag_text);
        std::string flag;
        while (std::getline(list, flag, ',')) {
          auto found = names.find(flag);
          if (found == names.end())
            table.fail(row, "unknown instance flag " + flag);
          entry.flags |= found->second;
        }
      }
      d.instance_index[entry.name] = static_cast<int>(row);
    }
  }
  {
    TsvTable table = readListed("pins.tsv");
    int pin = table.column("pin"), inst = table.column("inst"), name = table.column("name");
    int dir = table.column("dir"), net = table.column("net");
    d.pins.resize(table.rows());
    for (size_t row = 0; row < table.rows(); row++) {
      if (table.integer(row, pin) != static_cast<long>(row))
        table.fail(row, "pin ids must count from 0 in order");
      Pin &entry = d.pins[row];
      entry.name = table.string(row, name);
      entry.inst = static_cast<int>(table.integer(row, inst));
      if (entry.inst >= static_cast<int>(d.instances.size()))
        table.fail(row, "unknown instance id");
      std::string dir_text = table.string(row, dir);
      if (dir_text == "in")
        entry.dir = SignalDirection::In;
      else if (dir_text == "out")
        entry.dir = SignalDirection::Out;
      else if (dir_text == "inout")
        entry.dir = SignalDirection::Inout;
      else
        table.fail(row, "pin direction must be in, out or inout");
      entry.net = static_cast<int>(table.integer(row, net));
      if (entry.inst >= 0) {
        const std::string &instance = d.instances[entry.inst].name;
        if (entry.name.size() > instance.size() + 1 && entry.name.compare(0, instance.size(), instance) == 0
            && entry.name[instance.size()] == '/')
          entry.port = entry.name.substr(instance.size() + 1);
        else
          entry.port = entry.name.substr(entry.name.rfind('/') + 1);
        d.instances[entry.inst].pins.push_back(static_cast<int>(row));
      }
      else
        entry.port = entry.name;
      d.pin_index[entry.name] = static_cast<int>(row);
    }
  }
  {
    TsvTable table = readListed("nets.tsv");
    int net = table.column("net"), name = table.column("name"), driver = table.column("driver");
    int clock = table.column("clock"), special = table.column("special");
    d.nets.resize(table.rows());
    for (size_t row = 0; row < table.rows(); row++) {
      if (table.integer(row, net) != static_cast<long>(row))
        table.fail(row, "net ids must count from 0 in order");
      Net &entry = d.nets[row];
      entry.name = table.string(row, name);
      entry.driver = static_cast<int>(table.integer(row, driver));
      if (entry.driver >= static_cast<int>(d.pins.size()))
        table.fail(row, "unknown driver pin id");
      entry.clock = table.integer(row, clock) == 1;
      entry.special = table.integer(row, special) == 1;
      entry.pin_cap.assign(d.corners.size(), NAN);
      entry.wire_cap.assign(d.corners.size(), NAN);
    }
    for (size_t pin = 0; pin < d.pins.size(); pin++) {
      int net_index = d.pins[pin].net;
      if (net_index >= static_cast<int>(d.nets.size()))
        throw InputError(folder + "/pins.tsv: pin " + d.pins[pin].name + " names unknown net");
      if (net_index >= 0 && d.nets[net_index].driver != static_cast<int>(pin))
        d.nets[net_index].loads.push_back(static_cast<int>(pin));
    }
  }
  {
    TsvTable table = readListed("candidates.tsv");
    int inst = table.column("inst"), masters = table.column("masters");
    int removable = table.column("removable"), reason = table.column("reason");
    for (size_t row = 0; row < table.rows(); row++) {
      long index = table.integer(row, inst);
      if (index < 0 || index >= static_cast<long>(d.instances.size()))
        table.fail(row, "unknown instance id");
      Instance &entry = d.instances[index];
      std::string removable_text = table.string(row, removable);
      entry.removable = removable_text == "buffer" ? Removable::Buffer
        : removable_text == "inverter" ? Removable::Inverter : Removable::None;
      entry.reason = table.missing(row, reason) ? "" : table.string(row, reason);
      entry.candidate = true;
      std::string list = table.string(row, masters);
      if (list != "-") {
        std::stringstream stream(list);
        std::string master;
        while (std::getline(stream, master, ',')) {
          int master_index = d.findMaster(master);
          if (master_index < 0)
            table.fail(row, "candidate master " + master + " is not in library.tsv");
          entry.options.push_back(master_index);
        }
      }
      if (entry.master >= 0
          && std::find(entry.options.begin(), entry.options.end(), entry.master) == entry.options.end())
        entry.options.push_back(entry.master);
    }
  }
  d.duty.assign(d.pins.size(), NAN);
  d.logic.assign(d.pins.size(), -1);
  {
    TsvTable table = readListed("activity.tsv");
    int pin = table.column("pin"), duty = table.column("duty"), logic = table.column("logic");
    for (size_t row = 0; row < table.rows(); row++) {
      long index = table.integer(row, pin);
      if (index < 0 || index >= static_cast<long>(d.pins.size()))
        table.fail(row, "unknown pin id " + table.string(row, pin));
      d.duty[index] = static_cast<float>(table.number(row, duty));
      std::string value = table.string(row, logic);
      if (value == "0" || value == "1")
        d.logic[index] = static_cast<int8_t>(value[0] - '0');
      else if (value != "-")
        table.fail(row, "logic must be 0, 1 or -, not " + value);
    }
  }
  for (size_t corner = 0; corner < d.corners.size(); corner++) {
    TsvTable table = readListed("parasitics_" + d.corners[corner].name + ".tsv");
    int net = table.column("net"), pin_cap = table.column("pin_cap"), wire_cap = table.column("wire_cap");
    for (size_t row = 0; row < table.rows(); row++) {
      long index = table.integer(row, net);
      if (index < 0 || index >= static_cast<long>(d.nets.size()))
        table.fail(row, "unknown net id");
      d.nets[index].pin_cap[corner] = static_cast<float>(table.number(row, pin_cap));
      d.nets[index].wire_cap[corner] = static_cast<float>(table.number(row, wire_cap));
    }
  }

  // TIMING
  if (options.timing) {
    d.scene_data.resize(d.scenes.size());
    std::vector<TsvTable> timing(d.scenes.size()), checks(d.scenes.size()), limits(d.scenes.size());
    for (size_t scene = 0; scene < d.scenes.size(); scene++) {
      for (const char *prefix : {"timing_", "checks_", "electrical_"})
        if (!listed.count(prefix + d.scenes[scene].name + ".tsv"))
          throw InputError(folder + "/manifest.tsv lists no SHA-256 for " + prefix
                           + d.scenes[scene].name + ".tsv");
    }
    pool.forEach(d.scenes.size() * 3, [&](size_t item, int) {
      size_t scene = item / 3;
      const std::string &name = d.scenes[scene].name;
      if (item % 3 == 0)
        timing[scene] = TsvTable::read(folder + "/timing_" + name + ".tsv", true);
      else if (item % 3 == 1)
        checks[scene] = TsvTable::read(folder + "/checks_" + name + ".tsv", true);
      else
        limits[scene] = TsvTable::read(folder + "/electrical_" + name + ".tsv", true);
    }, 1);
    for (size_t scene = 0; scene < d.scenes.size(); scene++) {
      const std::string &name = d.scenes[scene].name;
      headers.check(timing[scene], "timing_" + name + ".tsv");
      headers.check(checks[scene], "checks_" + name + ".tsv");
      headers.check(limits[scene], "electrical_" + name + ".tsv");
    }
    // Tags are interned in one thread so their numbers are stable.
    for (size_t scene = 0; scene < d.scenes.size(); scene++) {
      for (TsvTable *table : {&timing[scene], &checks[scene]}) {
        int tag = table->column("tag");
        for (size_t row = 0; row < table->rows(); row++)
          d.internTag(table->string(row, tag));
      }
    }
    auto pinId = [&](const TsvTable &table, size_t row, int column) {
      long index = table.integer(row, column);
      if (index < 0 || index >= static_cast<long>(d.pins.size()))
        table.fail(row, "unknown pin id");
      return static_cast<int>(index);
    };
    pool.forEach(d.scenes.size(), [&](size_t scene, int) {
      SceneData &data = d.scene_data[scene];
      {
        const TsvTable &table = timing[scene];
        int pin = table.column("pin"), rf = table.column("rf"), el = table.column("el");
        int tag = table.column("tag"), worst = table.column("worst"), arrival = table.column("arrival");
        int required = table.column("required"), slew = table.column("slew");
        data.timing.reserve(table.rows());
        for (size_t row = 0; row < table.rows(); row++) {
          TimingRow entry;
          entry.pin = pinId(table, row, pin);
          entry.rf = parseRf(table, row, table.text(row, rf));
          entry.el = parseEl(table, row, table.text(row, el));
          entry.tag = d.findTag(table.string(row, tag));
          entry.worst = table.integer(row, worst) == 1;
          entry.arrival = static_cast<float>(table.number(row, arrival));
          entry.required = static_cast<float>(table.number(row, required));
          entry.slew = static_cast<float>(table.number(row, slew));
          data.timing.push_back(entry);
        }
      }
      {
        const TsvTable &table = checks[scene];
        int pin = table.column("pin"), kind = table.column("kind"), el = table.column("el");
        int rf = table.column("rf"), tag = table.column("tag"), slack = table.column("slack");
        for (size_t row = 0; row < table.rows(); row++) {
          CheckRow entry;
          entry.pin = pinId(table, row, pin);
          entry.kind = parseCheckKind(table, row, table.text(row, kind));
          entry.el = parseEl(table, row, table.text(row, el));
          entry.rf = parseRf(table, row, table.text(row, rf));
          entry.tag = d.findTag(table.string(row, tag));
          entry.slack = static_cast<float>(table.number(row, slack));
          data.checks.push_back(entry);
        }
      }
      {
        const TsvTable &table = limits[scene];
        int pin = table.column("pin"), kind = table.column("kind");
        int limit = table.column("limit"), value = table.column("value");
        for (size_t row = 0; row < table.rows(); row++) {
          LimitRow entry;
          entry.pin = pinId(table, row, pin);
          std::string_view kind_text = table.text(row, kind);
          if (kind_text == "slew")
            entry.kind = LimitKind::Slew;
          else if (kind_text == "cap")
            entry.kind = LimitKind::Capacitance;
          else if (kind_text == "fanout")
            entry.kind = LimitKind::Fanout;
          else
            table.fail(row, "limit kind must be slew, cap or fanout");
          entry.limit = static_cast<float>(table.number(row, limit));
          entry.value = static_cast<float>(table.number(row, value));
          data.limits.push_back(entry);
        }
      }
    });
  }

  markClockNetwork(d);

  std::string recomputed = netlistHash(d);
  if (recomputed != d.netlist_hash)
    throw InputError(folder + ": the netlist in instances.tsv, pins.tsv and nets.tsv hashes to "
                     + recomputed + ", the header says " + d.netlist_hash);
  return design;
}

}  // namespace tympanum
