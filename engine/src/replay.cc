#include "replay.hh"

#include <algorithm>
#include <map>

#include "text_file.hh"
#include "tsv.hh"

namespace tympanum {

namespace {

int inputPin(const Design &d, int inst)
{
  int found = -1;
  for (int pin : d.instances[inst].pins)
    if (d.pins[pin].dir == SignalDirection::In)
      found = found < 0 ? pin : -2;
  return found;
}

int outputPin(const Design &d, int inst)
{
  int found = -1;
  for (int pin : d.instances[inst].pins)
    if (d.pins[pin].dir != SignalDirection::In)
      found = found < 0 ? pin : -2;
  return found;
}

bool isOption(const Instance &instance, int master)
{
  return std::find(instance.options.begin(), instance.options.end(), master) != instance.options.end();
}

}  // namespace

// CHANGE SET

std::vector<ChangeRow> readChangeSet(const Design &d, const std::string &path)
{
  TsvTable table = TsvTable::read(path, true);
  auto field = [&](const char *key) {
    auto found = table.header().find(key);
    return found == table.header().end() ? std::string() : found->second;
  };
  if (table.headerTag() != "tympanum-engine")
    throw InputError(path + ": header is not #tympanum-engine");
  if (field("version") != "1")
    throw InputError(path + ": version " + field("version") + ", the engine reads version 1");
  if (field("design") != d.design_name || field("netlist") != d.netlist_hash)
    throw InputError(path + ": made for design " + field("design") + " netlist " + field("netlist")
                     + ", the export is " + d.design_name + " netlist " + d.netlist_hash);

  int order = table.column("order"), kind = table.column("kind"), inst = table.column("inst");
  int from = table.column("from"), to = table.column("to"), other = table.column("other");

  std::map<std::string, MoveKind> kinds;
  for (MoveKind value : {MoveKind::Swap, MoveKind::Resize, MoveKind::RemoveBuffer, MoveKind::RemovePair,
                         MoveKind::VtLower, MoveKind::Upsize})
    kinds[moveKindName(value)] = value;

  // Instances already named by a row, and those taken out.
  std::vector<uint8_t> named(d.instances.size(), 0);
  std::vector<uint8_t> gone(d.instances.size(), 0);
  std::vector<ChangeRow> rows;
  long last_order = 0;
  for (size_t row = 0; row < table.rows(); row++) {
    long number = table.integer(row, order);
    if (number <= last_order)
      table.fail(row, "order must rise from row to row");
    last_order = number;

    ChangeRow change;
    auto found_kind = kinds.find(table.string(row, kind));
    if (found_kind == kinds.end())
      table.fail(row, "unknown change kind " + table.string(row, kind));
    change.kind = found_kind->second;

    std::string name = table.string(row, inst);
    change.inst = d.findInstance(name);
    if (change.inst < 0)
      table.fail(row, "no instance " + name + " in the export");
    if (named[change.inst])
      table.fail(row, name + " is named by an earlier row");
    if (gone[change.inst])
      table.fail(row, name + " was removed by an earlier row");
    named[change.inst] = 1;
    const Instance &instance = d.instances[change.inst];

    change.from = d.findMaster(table.string(row, from));
    if (change.from < 0)
      table.fail(row, "master " + table.string(row, from) + " is not in library.tsv");

    if (!isRemoval(change.kind)) {
      if (change.from != instance.master)
        table.fail(row, name + " is " + instance.master_name + " in the export, the row says "
                   + table.string(row, from));
      change.to = d.findMaster(table.string(row, to));
      if (change.to < 0 || !isOption(instance, change.to))
        table.fail(row, table.string(row, to) + " is not a candidate master of " + name);
      change.line = static_cast<int>(row);
      rows.push_back(change);
      continue;
    }

    // REMOVALS
    if (!table.missing(row, to))
      table.fail(row, "a removal has no master to go to, the row says " + table.string(row, to));
    if (!isOption(instance, change.from))
      table.fail(row, table.string(row, from) + " is not a candidate master of " + name);
    int input = inputPin(d, change.inst);
    int output = outputPin(d, change.inst);
    if (input < 0 || output < 0 || d.pins[input].net < 0 || d.pins[output].net < 0
        || d.nets[d.pins[input].net].driver < 0)
      table.fail(row, name + " is not a single-input cell between two driven nets");
    if (change.kind == MoveKind::RemoveBuffer) {
      if (instance.removable != Removable::Buffer)
        table.fail(row, name + " is not a removable buffer in candidates.tsv");
      if (table.string(row, other) != d.nets[d.pins[input].net].name)
        table.fail(row, name + " is driven by net " + d.nets[d.pins[input].net].name + ", the row says "
                   + table.string(row, other));
    }
    else {
      std::string second = table.string(row, other);
      change.inst2 = d.findInstance(second);
      if (change.inst2 < 0)
        table.fail(row, "no instance " + second + " in the export");
      if (gone[change.inst2])
        table.fail(row, second + " was removed by an earlier row");
      const Net &middle = d.nets[d.pins[output].net];
      int second_output = outputPin(d, change.inst2);
      if (instance.removable != Removable::Inverter || d.instances[change.inst2].removable != Removable::Inverter
          || middle.loads.size() != 1 || d.pins[middle.loads[0]].inst != change.inst2 || second_output < 0
          || d.pins[second_output].net < 0)
        table.fail(row, name + " and " + second + " are not an inverter pair in the export");
      named[change.inst2] = 1;
      gone[change.inst2] = 1;
    }
    gone[change.inst] = 1;
    change.line = static_cast<int>(row);
    rows.push_back(change);
  }
  return rows;
}

void applyChangeSet(Timer &timer, const std::vector<ChangeRow> &changes)
{
  Design &d = timer.design();

  // Only a removal keeps state from the moment it is committed (the loads
  // of its nets then), so the changes after the last one just set masters
  // for the final retime.
  size_t incremental = 0;
  for (size_t i = 0; i < changes.size(); i++)
    if (isRemoval(changes[i].kind))
      incremental = i + 1;
  for (size_t i = 0; i < incremental; i++) {
    const ChangeRow &change = changes[i];
    Move move;
    move.kind = change.kind;
    move.inst = change.inst;
    move.inst2 = change.inst2;
    move.to = change.to;

    // A cell resized by the run before it was removed is removed from that
    // size, because its input capacitance enters the merged net's estimate.
    if (isRemoval(change.kind) && d.instances[change.inst].master != change.from) {
      Move resize;
      resize.kind = MoveKind::Resize;
      resize.inst = change.inst;
      resize.from = d.instances[change.inst].master;
      resize.to = change.from;
      timer.commit(resize);
    }
    move.from = d.instances[change.inst].master;
    timer.commit(move);
  }
  for (size_t i = incremental; i < changes.size(); i++)
    d.instances[changes[i].inst].master = changes[i].to;
  timer.fullRetime();
}

// FAN-OUT OF THE CHANGES

std::vector<uint8_t> changeCone(const Timer &timer, const std::vector<ChangeRow> &changes)
{
  const Design &d = timer.design();
  std::vector<uint8_t> reached(d.pins.size(), 0);
  std::vector<int> stack;
  auto seed = [&](int pin) {
    if (pin >= 0 && !reached[pin]) {
      reached[pin] = 1;
      stack.push_back(pin);
    }
  };
  for (const ChangeRow &change : changes) {
    for (int inst : {change.inst, change.inst2}) {
      if (inst < 0)
        continue;
      for (int pin : d.instances[inst].pins) {
        if (d.pins[pin].dir == SignalDirection::In)
          seed(timer.wireDriver(pin));
        else
          seed(pin);
      }
    }
  }
  while (!stack.empty()) {
    int pin = stack.back();
    stack.pop_back();
    for (int next : timer.fanoutOf(pin))
      seed(next);
  }
  return reached;
}

}  // namespace tympanum
