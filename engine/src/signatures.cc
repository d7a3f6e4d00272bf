#include "signatures.hh"

#include <deque>
#include <map>
#include <set>
#include <unordered_map>

#include "hash.hh"
#include "parallel.hh"

namespace tympanum {

namespace {

constexpr int Depth = 4;

const LibertyCell *cellOf(const Design &design, int master)
{
  if (master < 0)
    return nullptr;
  int corner = design.cornerOf(design.leakage_scene);
  return design.masters[master].cells[corner];
}

bool isBoundary(const Design &design, int inst)
{
  const Instance &instance = design.instances[inst];
  if (instance.flags & (FlagSequential | FlagMacro | FlagClockGate))
    return true;
  const LibertyCell *cell = cellOf(design, instance.master);
  return cell && (cell->is_sequential || cell->is_memory || cell->is_macro || cell->interface_timing);
}

std::string bareFunction(const std::string &text)
{
  std::string bare;
  for (char c : text)
    if (c != ' ' && c != '"' && c != '(' && c != ')')
      bare += c;
  return bare;
}

// One input, one output that repeats it.
bool isBuffer(const LibertyCell *cell)
{
  if (!cell || cell->is_sequential || cell->is_memory || cell->is_macro || cell->is_clock_gate)
    return false;
  const LibertyPin *input = nullptr, *output = nullptr;
  for (const LibertyPin &pin : cell->pins) {
    if (pin.direction == PinDirection::Input && !input)
      input = &pin;
    else if (pin.direction == PinDirection::Output && !output)
      output = &pin;
    else
      return false;
  }
  return input && output && bareFunction(output->function_text) == input->name;
}

// A register or latch is named by its instance, which synthesis derives from
// the RTL, and a macro by its instance and the pin through which it is met.
std::string boundaryName(const Design &design, int pin)
{
  const Pin &entry = design.pins[pin];
  const Instance &instance = design.instances[entry.inst];
  if (instance.flags & FlagMacro)
    return instance.name + "/" + entry.port;
  return instance.name;
}

class ConeWalk {
public:
  ConeWalk(const Design &design, const std::vector<char> &buffers) : design_(design), buffers_(buffers) {}

  // Buffers cost no level, so the flow's repair buffers do not move the bound.
  std::set<std::string> names(int inst, bool forward)
  {
    std::set<std::string> found;
    std::unordered_map<int, int> level{{inst, 0}};
    std::deque<std::pair<int, int>> queue{{inst, 0}};
    while (!queue.empty()) {
      auto [node, depth] = queue.front();
      queue.pop_front();
      if (level[node] < depth)
        continue;
      for (int pin : design_.instances[node].pins) {
        const Pin &own = design_.pins[pin];
        if (own.net < 0 || own.dir == (forward ? SignalDirection::In : SignalDirection::Out))
          continue;
        const Net &net = design_.nets[own.net];
        if (forward) {
          for (int load : net.loads)
            reach(load, depth, found, level, queue);
        } else if (net.driver >= 0) {
          reach(net.driver, depth, found, level, queue);
        }
      }
    }
    return found;
  }

private:
  void reach(int pin, int depth, std::set<std::string> &found, std::unordered_map<int, int> &level,
             std::deque<std::pair<int, int>> &queue)
  {
    int other = design_.pins[pin].inst;
    if (other < 0) {
      found.insert(design_.pins[pin].name);
      return;
    }
    if (isBoundary(design_, other)) {
      found.insert(boundaryName(design_, pin));
      return;
    }
    bool buffer = design_.instances[other].master >= 0 && buffers_[design_.instances[other].master];
    int next = depth + (buffer ? 0 : 1);
    if (next > Depth)
      return;
    auto known = level.find(other);
    if (known != level.end() && known->second <= next)
      return;
    level[other] = next;
    if (buffer)
      queue.emplace_front(other, next);
    else
      queue.emplace_back(other, next);
  }

  const Design &design_;
  const std::vector<char> &buffers_;
};

std::vector<char> bufferMasters(const Design &design)
{
  std::vector<char> buffers(design.masters.size(), 0);
  for (size_t master = 0; master < design.masters.size(); master++)
    buffers[master] = isBuffer(cellOf(design, static_cast<int>(master)));
  return buffers;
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

std::string signatureOf(const Design &design, int inst, int master, ConeWalk &walk)
{
  std::string family = master >= 0 ? design.masters[master].family : std::string("-");
  std::string text = std::to_string(SignatureRule) + "|" + family + "|B:" + joined(walk.names(inst, false)) +
                     "|F:" + joined(walk.names(inst, true));
  return sha256Hex(text).substr(0, 16);
}

}  // namespace

std::string instanceSignature(const Design &design, int inst, int master)
{
  std::vector<char> buffers = bufferMasters(design);
  ConeWalk walk(design, buffers);
  return signatureOf(design, inst, master, walk);
}

std::vector<std::string> allSignatures(const Design &design, ThreadPool &pool)
{
  std::vector<char> buffers = bufferMasters(design);
  std::vector<std::string> result(design.instances.size());
  pool.forEach(design.instances.size(), [&](size_t inst, int) {
    ConeWalk walk(design, buffers);
    result[inst] = signatureOf(design, static_cast<int>(inst), design.instances[inst].master, walk);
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
