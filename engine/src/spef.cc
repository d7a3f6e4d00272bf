#include "spef.hh"

#include <algorithm>
#include <cctype>
#include <cstdlib>
#include <cstring>
#include <string_view>

#include "parallel.hh"
#include "text_file.hh"

namespace tympanum {

namespace {

struct Units {
  double capacitance = 1.0;  // to fF
  double resistance = 1.0;   // to ohm
};

class Scanner {
public:
  Scanner(const char *begin, const char *end, const std::string &path, int line) :
    position_(begin), end_(end), path_(path), line_(line) {}

  bool atEnd()
  {
    skipSpace();
    return position_ >= end_;
  }

  std::string_view next()
  {
    skipSpace();
    const char *start = position_;
    while (position_ < end_ && !std::isspace(static_cast<unsigned char>(*position_))) {
      if (*position_ == '\\' && position_ + 1 < end_)
        position_++;
      position_++;
    }
    return std::string_view(start, position_ - start);
  }

  std::string_view peek()
  {
    const char *saved = position_;
    int saved_line = line_;
    std::string_view token = next();
    position_ = saved;
    line_ = saved_line;
    return token;
  }

  double number(std::string_view token)
  {
    std::string copy(token);
    char *end = nullptr;
    double value = std::strtod(copy.c_str(), &end);
    if (end == copy.c_str() || *end != '\0')
      fail("number expected, found \"" + copy + "\"");
    return value;
  }

  double nextNumber() { return number(next()); }

  [[noreturn]] void fail(const std::string &what)
  {
    throw InputError(path_ + ":" + std::to_string(line_) + ": " + what);
  }

  const char *position() const { return position_; }
  int line() const { return line_; }

private:
  void skipSpace()
  {
    while (position_ < end_) {
      char c = *position_;
      if (c == '\n') {
        line_++;
        position_++;
      }
      else if (std::isspace(static_cast<unsigned char>(c)))
        position_++;
      else if (c == '/' && position_ + 1 < end_ && position_[1] == '/') {
        while (position_ < end_ && *position_ != '\n')
          position_++;
      }
      else
        break;
    }
  }

  const char *position_;
  const char *end_;
  const std::string &path_;
  int line_;
};


bool isNumeric(std::string_view token)
{
  if (token.empty())
    return false;
  char c = token[0];
  return std::isdigit(static_cast<unsigned char>(c)) || c == '-' || c == '+' || c == '.';
}

double unitScale(Scanner &scanner, double base_value, std::string_view unit,
                 std::initializer_list<std::pair<const char *, double>> units)
{
  std::string text(unit);
  std::transform(text.begin(), text.end(), text.begin(),
                 [](unsigned char c) { return std::toupper(c); });
  for (auto &[name, scale] : units)
    if (text == name)
      return base_value * scale;
  scanner.fail("unsupported unit " + std::string(unit));
}

class NameResolver {
public:
  NameResolver(const std::unordered_map<long, std::string> &map, char delimiter) :
    map_(map), delimiter_(delimiter) {}

  std::string name(std::string_view token) const
  {
    if (token.size() > 1 && token[0] == '*' && std::isdigit(static_cast<unsigned char>(token[1]))) {
      long index = std::strtol(std::string(token.substr(1)).c_str(), nullptr, 10);
      auto found = map_.find(index);
      if (found == map_.end())
        throw InputError("SPEF name map has no entry *" + std::to_string(index));
      return found->second;
    }
    return std::string(token);
  }

  // Splits inst:pin at the last delimiter that is not escaped.
  void instancePin(std::string_view token, std::string &instance, std::string &pin) const
  {
    size_t split = std::string_view::npos;
    for (size_t i = 0; i < token.size(); i++) {
      if (token[i] == '\\') {
        i++;
        continue;
      }
      if (token[i] == delimiter_)
        split = i;
    }
    if (split == std::string_view::npos)
      throw InputError("SPEF pin " + std::string(token) + " has no delimiter");
    instance = unescapeName(name(token.substr(0, split)));
    pin = unescapeName(std::string(token.substr(split + 1)));
  }

private:
  const std::unordered_map<long, std::string> &map_;
  char delimiter_;
};

struct CapEntry {
  std::string_view node1;
  std::string_view node2;
  double value;
};

struct ResEntry {
  std::string_view node1;
  std::string_view node2;
  double value;
};

void parseNet(Scanner &scanner, const NameResolver &names, const Units &units, SpefNet &net)
{
  std::string_view net_token = scanner.next();
  net.name = unescapeName(names.name(net_token));
  net.total_capacitance = static_cast<float>(scanner.nextNumber() * units.capacitance);

  std::vector<std::string_view> pin_tokens;
  std::vector<CapEntry> caps;
  std::vector<ResEntry> resistors;
  std::string_view section;

  for (;;) {
    if (scanner.atEnd())
      scanner.fail("net " + net.name + " has no *END");
    std::string_view token = scanner.next();
    if (token == "*END")
      break;
    if (token == "*CONN" || token == "*CAP" || token == "*RES" || token == "*INDUC") {
      section = token;
      continue;
    }
    if (token == "*V") {
      scanner.next();
      continue;
    }

    if (section == "*CONN") {
      if (token == "*P" || token == "*I") {
        std::string_view pin_token = scanner.next();
        std::string_view direction = scanner.next();
        SpefPin pin;
        if (token == "*P")
          pin.pin = unescapeName(names.name(pin_token));
        else
          names.instancePin(pin_token, pin.instance, pin.pin);
        pin.direction = direction.empty() ? 'I' : direction[0];
        net.pins.push_back(std::move(pin));
        pin_tokens.push_back(pin_token);
      }
      else if (token == "*N") {
        scanner.next();
      }
      else if (token == "*C") {
        scanner.next();
        scanner.next();
      }
      else if (token == "*L") {
        scanner.next();
      }
      else if (token == "*S") {
        scanner.next();
        scanner.next();
      }
      else if (token == "*D") {
        scanner.next();
      }
      else
        scanner.fail("unexpected " + std::string(token) + " in *CONN of " + net.name);
    }
    else if (section == "*CAP") {
      if (!isNumeric(token))
        scanner.fail("unexpected " + std::string(token) + " in *CAP of " + net.name);
      std::string_view node1 = scanner.next();
      std::string_view second = scanner.next();
      if (isNumeric(second))
        caps.push_back({node1, {}, scanner.number(second) * units.capacitance});
      else
        caps.push_back({node1, second, scanner.nextNumber() * units.capacitance});
    }
    else if (section == "*RES" || section == "*INDUC") {
      if (!isNumeric(token))
        scanner.fail("unexpected " + std::string(token) + " in " + std::string(section)
                     + " of " + net.name);
      std::string_view node1 = scanner.next();
      std::string_view node2 = scanner.next();
      double value = scanner.nextNumber();
      if (section == "*RES")
        resistors.push_back({node1, node2, value * units.resistance});
    }
    else
      scanner.fail("unexpected " + std::string(token) + " in net " + net.name);
  }

  // NODES

  std::unordered_map<std::string_view, int> node_index;
  std::vector<std::string_view> node_names;
  auto nodeOf = [&](std::string_view name) {
    auto found = node_index.find(name);
    if (found != node_index.end())
      return found->second;
    int index = static_cast<int>(node_names.size());
    node_index.emplace(name, index);
    node_names.push_back(name);
    return index;
  };
  std::vector<int> pin_raw_node;
  for (std::string_view token : pin_tokens)
    pin_raw_node.push_back(nodeOf(token));
  for (const ResEntry &entry : resistors) {
    nodeOf(entry.node1);
    nodeOf(entry.node2);
  }

  // A cap to another net is grounded on whichever end belongs to this net.
  auto ours = [&](std::string_view name) {
    if (node_index.count(name))
      return true;
    size_t split = name.rfind(':');
    return split != std::string_view::npos && name.substr(0, split) == net_token;
  };
  std::vector<double> raw_capacitance(node_names.size(), 0.0);
  double wire_capacitance = 0.0;
  for (const CapEntry &entry : caps) {
    std::string_view node = entry.node1;
    if (!entry.node2.empty() && !ours(entry.node1) && ours(entry.node2))
      node = entry.node2;
    int index = nodeOf(node);
    if (static_cast<size_t>(index) >= raw_capacitance.size())
      raw_capacitance.resize(index + 1, 0.0);
    raw_capacitance[index] += entry.value;
    wire_capacitance += entry.value;
  }
  raw_capacitance.resize(node_names.size(), 0.0);
  net.wire_capacitance = static_cast<float>(wire_capacitance);

  // TREE

  for (size_t i = 0; i < net.pins.size(); i++) {
    const SpefPin &pin = net.pins[i];
    bool drives = pin.isPort() ? pin.direction == 'I' : pin.direction == 'O';
    if (drives) {
      net.driver = static_cast<int>(i);
      break;
    }
  }
  if (net.driver < 0)
    for (size_t i = 0; i < net.pins.size(); i++)
      if (net.pins[i].direction == 'B') {
        net.driver = static_cast<int>(i);
        break;
      }

  size_t count = node_names.size();
  std::vector<std::vector<std::pair<int, float>>> adjacent(count);
  for (const ResEntry &entry : resistors) {
    int a = node_index[entry.node1];
    int b = node_index[entry.node2];
    adjacent[a].emplace_back(b, static_cast<float>(entry.value));
    adjacent[b].emplace_back(a, static_cast<float>(entry.value));
  }

  std::vector<int> tree_index(count, -1);
  int root = net.driver >= 0 ? pin_raw_node[net.driver] : (count > 0 ? 0 : -1);
  if (root >= 0) {
    std::vector<std::pair<int, int>> stack;  // raw node, tree parent
    std::vector<float> stack_resistance;
    stack.emplace_back(root, -1);
    stack_resistance.push_back(0.0f);
    int used_edges = 0;
    while (!stack.empty()) {
      auto [raw, parent] = stack.back();
      float resistance = stack_resistance.back();
      stack.pop_back();
      stack_resistance.pop_back();
      if (tree_index[raw] >= 0)
        continue;
      if (parent >= 0)
        used_edges++;
      tree_index[raw] = static_cast<int>(net.nodes.size());
      net.nodes.push_back({parent, resistance, static_cast<float>(raw_capacitance[raw])});
      for (auto &[neighbor, value] : adjacent[raw])
        if (tree_index[neighbor] < 0) {
          stack.emplace_back(neighbor, tree_index[raw]);
          stack_resistance.push_back(value);
        }
    }
    net.dropped_resistors = static_cast<int>(resistors.size()) - used_edges;

    // Pieces with no resistive path to the driver hang on it with no
    // resistance, so their capacitance still loads the driver.
    for (size_t raw = 0; raw < count; raw++)
      if (tree_index[raw] < 0) {
        net.unreached_nodes++;
        tree_index[raw] = static_cast<int>(net.nodes.size());
        net.nodes.push_back({0, 0.0f, static_cast<float>(raw_capacitance[raw])});
      }
  }
  for (int raw : pin_raw_node)
    net.pin_node.push_back(raw >= 0 ? tree_index[raw] : -1);
}

}  // namespace

std::string unescapeName(const std::string &name)
{
  if (name.find('\\') == std::string::npos)
    return name;
  std::string result;
  result.reserve(name.size());
  for (size_t i = 0; i < name.size(); i++) {
    if (name[i] == '\\' && i + 1 < name.size())
      i++;
    result += name[i];
  }
  return result;
}

NetDelays reduceNet(const SpefNet &net, const std::vector<double> &pin_capacitance)
{
  NetDelays result;
  result.wire_capacitance = net.wire_capacitance;
  size_t count = net.nodes.size();
  std::vector<double> downstream(count);
  for (size_t i = 0; i < count; i++)
    downstream[i] = net.nodes[i].capacitance;
  for (size_t pin = 0; pin < net.pins.size(); pin++)
    if (net.pin_node[pin] >= 0 && pin < pin_capacitance.size())
      downstream[net.pin_node[pin]] += pin_capacitance[pin];
  for (size_t i = count; i-- > 1;)
    if (net.nodes[i].parent >= 0)
      downstream[net.nodes[i].parent] += downstream[i];

  // ohm * fF = 1e-3 ps
  std::vector<double> delay(count, 0.0);
  std::vector<double> resistance(count, 0.0);
  for (size_t i = 1; i < count; i++) {
    int parent = net.nodes[i].parent;
    if (parent < 0)
      continue;
    double r = net.nodes[i].resistance;
    delay[i] = delay[parent] + r * downstream[i] * 1e-3;
    resistance[i] = resistance[parent] + r;
  }
  result.elmore.resize(net.pins.size(), 0.0);
  result.path_resistance.resize(net.pins.size(), 0.0);
  for (size_t pin = 0; pin < net.pins.size(); pin++) {
    int node = net.pin_node[pin];
    if (node >= 0) {
      result.elmore[pin] = delay[node];
      result.path_resistance[pin] = resistance[node];
    }
  }
  return result;
}

double sharedResistance(const SpefNet &net, int pin_a, int pin_b)
{
  int a = net.pin_node[pin_a];
  int b = net.pin_node[pin_b];
  if (a < 0 || b < 0)
    return 0.0;
  // Parents have lower indices, so walking up the larger index meets the
  // common ancestor.
  while (a != b) {
    if (a > b)
      a = net.nodes[a].parent;
    else
      b = net.nodes[b].parent;
    if (a < 0 || b < 0)
      return 0.0;
  }
  double resistance = 0.0;
  for (int node = a; node > 0 && net.nodes[node].parent >= 0; node = net.nodes[node].parent)
    resistance += net.nodes[node].resistance;
  return resistance;
}

const SpefNet *SpefFile::findNet(const std::string &name) const
{
  auto found = by_name_.find(name);
  return found == by_name_.end() ? nullptr : &nets[found->second];
}

void SpefFile::index()
{
  by_name_.clear();
  for (size_t i = 0; i < nets.size(); i++)
    by_name_[nets[i].name] = static_cast<int>(i);
}

SpefFile readSpef(const std::string &path, ThreadPool *pool)
{
  std::string text = readTextFile(path);
  const char *begin = text.data();
  const char *end = begin + text.size();

  // HEADER AND NAME MAP

  Scanner scanner(begin, end, path, 1);
  SpefFile file;
  Units units;
  char delimiter = ':';
  std::unordered_map<long, std::string> name_map;
  std::string_view token = scanner.next();
  if (token != "*SPEF")
    scanner.fail("not a SPEF file");
  const char *nets_start = end;
  int nets_line = 0;
  while (!scanner.atEnd()) {
    const char *here = scanner.position();
    int here_line = scanner.line();
    token = scanner.next();
    if (token == "*D_NET" || token == "*R_NET") {
      if (token == "*R_NET")
        scanner.fail("reduced nets (*R_NET) are not supported");
      nets_start = here;
      nets_line = here_line;
      break;
    }
    if (token == "*DESIGN")
      file.design = std::string(scanner.next());
    else if (token == "*DELIMITER") {
      std::string_view value = scanner.next();
      delimiter = value.empty() ? ':' : value[0];
    }
    else if (token == "*C_UNIT") {
      double value = scanner.nextNumber();
      units.capacitance = unitScale(scanner, value, scanner.next(),
                                    {{"FF", 1.0}, {"PF", 1e3}, {"NF", 1e6}});
    }
    else if (token == "*R_UNIT") {
      double value = scanner.nextNumber();
      units.resistance = unitScale(scanner, value, scanner.next(),
                                   {{"OHM", 1.0}, {"KOHM", 1e3}, {"MOHM", 1e6}});
    }
    else if (token == "*NAME_MAP") {
      while (!scanner.atEnd()) {
        std::string_view key = scanner.peek();
        if (key.size() < 2 || key[0] != '*' || !std::isdigit(static_cast<unsigned char>(key[1])))
          break;
        scanner.next();
        long index = std::strtol(std::string(key.substr(1)).c_str(), nullptr, 10);
        name_map[index] = std::string(scanner.next());
      }
    }
  }

  // NETS

  // Each *D_NET starts a line, so the nets can be cut apart and parsed in parallel.
  std::vector<std::pair<const char *, int>> starts;
  int line = nets_line;
  for (const char *scan = nets_start; scan < end;) {
    if ((scan == nets_start || scan[-1] == '\n') && end - scan >= 6
        && std::memcmp(scan, "*D_NET", 6) == 0)
      starts.emplace_back(scan, line);
    const char *newline = static_cast<const char *>(std::memchr(scan, '\n', end - scan));
    if (!newline)
      break;
    line++;
    scan = newline + 1;
  }

  NameResolver names(name_map, delimiter);
  file.nets.resize(starts.size());
  auto parseRange = [&](size_t first, size_t last, int) {
    for (size_t i = first; i < last; i++) {
      const char *stop = i + 1 < starts.size() ? starts[i + 1].first : end;
      Scanner net_scanner(starts[i].first, stop, path, starts[i].second);
      if (net_scanner.next() != "*D_NET")
        net_scanner.fail("*D_NET expected");
      parseNet(net_scanner, names, units, file.nets[i]);
    }
  };
  if (pool)
    pool->parallelFor(starts.size(), parseRange, 256);
  else
    parseRange(0, starts.size(), 0);

  file.index();
  return file;
}

}  // namespace tympanum
