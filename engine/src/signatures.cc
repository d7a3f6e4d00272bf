#include "signatures.hh"

#include <algorithm>
#include <map>
#include <set>

#include "hash.hh"
#include "parallel.hh"

namespace tympanum {

namespace {

constexpr int Depth = 4;

bool isBoundary(const Design &design, int inst)
{
  const Instance &instance = design.instances[inst];
  if (instance.flags & (FlagSequential | FlagMacro | FlagClockGate))
    return true;
  int corner = design.cornerOf(design.leakage_scene);
  const LibertyCell *cell = instance.master >= 0 ? design.masters[instance.master].cells[corner] : nullptr;
  return cell && (cell->is_sequential || cell->is_memory || cell->is_macro || cell->interface_timing);
}

// The net on the register's output stands for the register.
std::string registerName(const Design &design, int inst)
{
  for (int pin : design.instances[inst].pins)
    if (design.pins[pin].dir != SignalDirection::In && design.pins[pin].net >= 0)
      return design.nets[design.pins[pin].net].name;
  return design.instances[inst].name;
}

void walkBackward(const Design &design, int inst, int depth, std::set<std::string> &names,
                  std::set<std::pair<int, int>> &visited)
{
  for (int pin : design.instances[inst].pins) {
    if (design.pins[pin].dir == SignalDirection::Out)
      continue;
    int net = design.pins[pin].net;
    if (net < 0)
      continue;
    int driver = design.nets[net].driver;
    if (driver < 0)
      continue;
    int source = design.pins[driver].inst;
    if (source < 0) {
      names.insert(design.pins[driver].name);
      continue;
    }
    if (isBoundary(design, source)) {
      names.insert(design.nets[net].name);
      continue;
    }
    if (depth < Depth && visited.insert({source, depth + 1}).second)
      walkBackward(design, source, depth + 1, names, visited);
  }
}

void walkForward(const Design &design, int inst, int depth, std::set<std::string> &names,
                 std::set<std::pair<int, int>> &visited)
{
  for (int pin : design.instances[inst].pins) {
    if (design.pins[pin].dir == SignalDirection::In)
      continue;
    int net = design.pins[pin].net;
    if (net < 0)
      continue;
    for (int load : design.nets[net].loads) {
      int sink = design.pins[load].inst;
      if (sink < 0) {
        names.insert(design.pins[load].name);
        continue;
      }
      if (isBoundary(design, sink)) {
        names.insert(registerName(design, sink));
        continue;
      }
      if (depth < Depth && visited.insert({sink, depth + 1}).second)
        walkForward(design, sink, depth + 1, names, visited);
    }
  }
}

std::string joined(const std::set<std::string> &names)
{
  std::string text;
  for (const std::string &name : names) {
    if (!text.empty())
      text += ',';
    text += name;
  }
  return text;
}

}  // namespace

std::string instanceSignature(const Design &design, int inst, int master)
{
  std::set<std::string> backward, forward;
  std::set<std::pair<int, int>> visited;
  walkBackward(design, inst, 0, backward, visited);
  visited.clear();
  walkForward(design, inst, 0, forward, visited);
  std::string family = master >= 0 ? design.masters[master].family : std::string("-");
  std::string text = family + "|B:" + joined(backward) + "|F:" + joined(forward);
  return sha256Hex(text).substr(0, 16);
}

std::vector<std::string> allSignatures(const Design &design, ThreadPool &pool)
{
  std::vector<std::string> result(design.instances.size());
  pool.forEach(design.instances.size(), [&](size_t inst, int) {
    result[inst] = instanceSignature(design, static_cast<int>(inst), design.instances[inst].master);
  });
  return result;
}

std::string fixedReason(const Design &design, int inst)
{
  const Instance &instance = design.instances[inst];
  if (!instance.reason.empty())
    return instance.reason;
  if (instance.flags & FlagDontTouch)
    return "dont_touch";
  if (instance.flags & (FlagClock | FlagSequential | FlagClockGate))
    return "clock";
  for (int pin : instance.pins) {
    int net = design.pins[pin].net;
    if (net >= 0 && design.nets[net].clock)
      return "clock";
  }
  return "";
}

std::vector<int> signatureShares(const Design &design, const std::vector<std::string> &signatures)
{
  std::map<std::string, int> counts;
  for (size_t inst = 0; inst < design.instances.size(); inst++)
    if (design.instances[inst].master >= 0)
      counts[signatures[inst]]++;
  std::vector<int> shares(design.instances.size(), 0);
  for (size_t inst = 0; inst < design.instances.size(); inst++)
    if (design.instances[inst].master >= 0)
      shares[inst] = counts[signatures[inst]];
  return shares;
}

}  // namespace tympanum
