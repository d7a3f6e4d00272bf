#include <algorithm>
#include <atomic>
#include <cstdlib>
#include <cstring>
#include <string_view>
#include <thread>

#include "liberty.hh"
#include "text_file.hh"

namespace tympanum {

namespace {

// SYNTAX TREE

struct Attribute {
  std::string_view name;
  std::vector<std::string_view> values;
  int line = 0;
};

struct Group {
  std::string_view type;
  std::vector<std::string_view> arguments;
  std::vector<Attribute> attributes;
  std::vector<Group> groups;
  int line = 0;

  const Attribute *find(std::string_view name) const
  {
    for (const Attribute &attribute : attributes)
      if (attribute.name == name)
        return &attribute;
    return nullptr;
  }
};

bool keptGroup(std::string_view type)
{
  static const std::unordered_set<std::string_view> kept = {
    "library", "cell", "pin", "bus", "bundle", "pg_pin", "leakage_power",
    "ff", "latch", "ff_bank", "latch_bank", "statetable", "memory", "timing",
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint", "lu_table_template",
    "operating_conditions", "type"};
  return kept.count(type) != 0;
}

// PARSER

enum class TokenKind { Word, String, LeftParen, RightParen, LeftBrace, RightBrace,
                       Colon, Semicolon, Comma, End };

struct Token {
  TokenKind kind;
  std::string_view text;
};

class Parser {
public:
  Parser(const std::string &text, const std::string &path,
         const std::unordered_set<std::string> &cells) :
    begin_(text.data()), position_(text.data()), end_(text.data() + text.size()),
    path_(path), cells_(cells) {}

  Group parseLibrary()
  {
    Token type = next();
    if (type.kind != TokenKind::Word || type.text != "library")
      fail("file does not start with a library group");
    Group library;
    library.type = type.text;
    library.line = line_;
    expect(TokenKind::LeftParen);
    readArguments(library.arguments);
    expect(TokenKind::LeftBrace);
    parseBody(library, true);
    return library;
  }

private:
  [[noreturn]] void fail(const std::string &what)
  {
    throw InputError(path_ + ":" + std::to_string(line_) + ": " + what);
  }

  void skipSpace()
  {
    while (position_ < end_) {
      char c = *position_;
      if (c == '\n') {
        line_++;
        position_++;
      }
      else if (c == ' ' || c == '\t' || c == '\r' || c == '\\' || c == '\f')
        position_++;
      else if (c == '/' && position_ + 1 < end_ && position_[1] == '*') {
        const char *close = position_ + 2;
        while (close + 1 < end_ && !(close[0] == '*' && close[1] == '/')) {
          if (*close == '\n')
            line_++;
          close++;
        }
        if (close + 1 >= end_)
          fail("unterminated comment");
        position_ = close + 2;
      }
      else if (c == '/' && position_ + 1 < end_ && position_[1] == '/') {
        while (position_ < end_ && *position_ != '\n')
          position_++;
      }
      else
        break;
    }
  }

  Token next()
  {
    skipSpace();
    if (position_ >= end_)
      return {TokenKind::End, {}};
    char c = *position_;
    switch (c) {
    case '(': position_++; return {TokenKind::LeftParen, {}};
    case ')': position_++; return {TokenKind::RightParen, {}};
    case '{': position_++; return {TokenKind::LeftBrace, {}};
    case '}': position_++; return {TokenKind::RightBrace, {}};
    case ':': position_++; return {TokenKind::Colon, {}};
    case ';': position_++; return {TokenKind::Semicolon, {}};
    case ',': position_++; return {TokenKind::Comma, {}};
    case '"': {
      const char *start = ++position_;
      while (position_ < end_ && *position_ != '"') {
        if (*position_ == '\n')
          line_++;
        position_++;
      }
      if (position_ >= end_)
        fail("unterminated string");
      std::string_view text(start, position_ - start);
      position_++;
      return {TokenKind::String, text};
    }
    default: {
      const char *start = position_;
      while (position_ < end_) {
        char w = *position_;
        if (w == ' ' || w == '\t' || w == '\r' || w == '\n' || w == '(' || w == ')'
            || w == '{' || w == '}' || w == ':' || w == ';' || w == ',' || w == '"')
          break;
        position_++;
      }
      return {TokenKind::Word, std::string_view(start, position_ - start)};
    }
    }
  }

  bool sameLine() const
  {
    for (const char *scan = position_; scan < end_; scan++) {
      if (*scan == '\n')
        return false;
      if (*scan != ' ' && *scan != '\t' && *scan != '\r')
        return true;
    }
    return false;
  }

  Token peek()
  {
    const char *saved = position_;
    int saved_line = line_;
    Token token = next();
    position_ = saved;
    line_ = saved_line;
    return token;
  }

  void expect(TokenKind kind)
  {
    if (next().kind != kind)
      fail("syntax error");
  }

  void readArguments(std::vector<std::string_view> &arguments)
  {
    for (;;) {
      Token token = next();
      if (token.kind == TokenKind::RightParen)
        return;
      if (token.kind == TokenKind::Comma)
        continue;
      if (token.kind == TokenKind::Word || token.kind == TokenKind::String)
        arguments.push_back(token.text);
      else
        fail("bad argument list");
    }
  }

  void skipGroupBody()
  {
    int depth = 1;
    while (position_ < end_ && depth > 0) {
      char c = *position_;
      if (c == '"') {
        position_++;
        while (position_ < end_ && *position_ != '"') {
          if (*position_ == '\n')
            line_++;
          position_++;
        }
        position_++;
        continue;
      }
      if (c == '/' && position_ + 1 < end_ && position_[1] == '*') {
        skipSpace();
        continue;
      }
      if (c == '\n')
        line_++;
      else if (c == '{')
        depth++;
      else if (c == '}')
        depth--;
      position_++;
    }
    if (depth > 0)
      fail("unterminated group");
  }

  void parseBody(Group &group, bool library_level)
  {
    for (;;) {
      Token token = next();
      if (token.kind == TokenKind::RightBrace)
        return;
      if (token.kind == TokenKind::Semicolon)
        continue;
      if (token.kind == TokenKind::End)
        fail("unexpected end of file in group " + std::string(group.type));
      if (token.kind != TokenKind::Word)
        fail("statement expected");
      int line = line_;
      Token after = next();
      if (after.kind == TokenKind::Colon) {
        Token value = next();
        if (value.kind != TokenKind::Word && value.kind != TokenKind::String)
          fail("value expected after " + std::string(token.text));
        Attribute attribute{token.text, {value.text}, line};
        // Unquoted expressions can hold spaces.
        while (sameLine() && peek().kind == TokenKind::Word) {
          Token more = next();
          attribute.values.push_back(more.text);
        }
        if (peek().kind == TokenKind::Semicolon)
          next();
        group.attributes.push_back(std::move(attribute));
      }
      else if (after.kind == TokenKind::LeftParen) {
        std::vector<std::string_view> arguments;
        readArguments(arguments);
        if (peek().kind == TokenKind::LeftBrace) {
          next();
          bool keep = keptGroup(token.text);
          if (keep && library_level && token.text == "cell" && !cells_.empty())
            keep = !arguments.empty() && cells_.count(std::string(arguments[0])) != 0;
          if (!keep) {
            skipGroupBody();
            continue;
          }
          Group child;
          child.type = token.text;
          child.arguments = std::move(arguments);
          child.line = line;
          parseBody(child, false);
          group.groups.push_back(std::move(child));
        }
        else {
          if (peek().kind == TokenKind::Semicolon)
            next();
          group.attributes.push_back({token.text, std::move(arguments), line});
        }
      }
      else
        fail("expected : or ( after " + std::string(token.text));
    }
  }

  const char *begin_;
  const char *position_;
  const char *end_;
  int line_ = 1;
  const std::string &path_;
  const std::unordered_set<std::string> &cells_;
};

// INTERPRETATION

struct Template {
  AxisVariable variable1 = AxisVariable::Other;
  AxisVariable variable2 = AxisVariable::Other;
  int order = 0;
  std::vector<float> index1;
  std::vector<float> index2;
};

AxisVariable axisVariable(std::string_view name)
{
  if (name == "input_net_transition" || name == "input_transition_time")
    return AxisVariable::InputSlew;
  if (name == "total_output_net_capacitance")
    return AxisVariable::LoadCapacitance;
  if (name == "related_pin_transition")
    return AxisVariable::RelatedPinSlew;
  if (name == "constrained_pin_transition")
    return AxisVariable::ConstrainedPinSlew;
  return AxisVariable::Other;
}

class Interpreter {
public:
  Interpreter(const std::string &path, LibertyLibrary &library) :
    path_(path), library_(library) {}

  void run(const Group &root)
  {
    library_.name = root.arguments.empty() ? "" : std::string(root.arguments[0]);
    library_.file = path_;
    readUnits(root);
    for (const Group &group : root.groups) {
      if (group.type == "lu_table_template" && !group.arguments.empty())
        readTemplate(group);
      else if (group.type == "type" && !group.arguments.empty())
        readBusType(group);
    }
    for (const Group &group : root.groups)
      if (group.type == "cell" && !group.arguments.empty())
        readCell(group);
    library_.index();
  }

private:
  [[noreturn]] void fail(int line, const std::string &what)
  {
    throw InputError(path_ + ":" + std::to_string(line) + ": " + what);
  }

  float number(std::string_view text, int line)
  {
    std::string copy(text);
    char *end = nullptr;
    float value = std::strtof(copy.c_str(), &end);
    if (end == copy.c_str())
      fail(line, "number expected, found \"" + copy + "\"");
    return value;
  }

  // Comma or space separated numbers in one or more strings.
  std::vector<float> numbers(const std::vector<std::string_view> &values, int line)
  {
    std::vector<float> result;
    for (std::string_view text : values) {
      size_t position = 0;
      while (position < text.size()) {
        while (position < text.size()
               && (text[position] == ',' || text[position] == ' ' || text[position] == '\t'
                   || text[position] == '\\' || text[position] == '\n' || text[position] == '\r'))
          position++;
        if (position >= text.size())
          break;
        size_t start = position;
        while (position < text.size() && text[position] != ',' && text[position] != ' '
               && text[position] != '\t' && text[position] != '\\' && text[position] != '\n'
               && text[position] != '\r')
          position++;
        result.push_back(number(text.substr(start, position - start), line));
      }
    }
    return result;
  }

  float unitScale(std::string_view text, int line, const char *base,
                  std::initializer_list<std::pair<const char *, float>> prefixes)
  {
    std::string value(text);
    size_t position = 0;
    while (position < value.size() && (std::isdigit(static_cast<unsigned char>(value[position]))
                                        || value[position] == '.'))
      position++;
    float multiplier = position > 0 ? std::strtof(value.substr(0, position).c_str(), nullptr) : 1.0f;
    std::string suffix = value.substr(position);
    std::transform(suffix.begin(), suffix.end(), suffix.begin(),
                   [](unsigned char c) { return std::tolower(c); });
    for (auto &[prefix, scale] : prefixes)
      if (suffix == std::string(prefix) + base)
        return multiplier * scale;
    fail(line, "unsupported unit \"" + value + "\"");
  }

  void readUnits(const Group &root)
  {
    if (const Attribute *time = root.find("time_unit"))
      library_.units.time = unitScale(time->values[0], time->line, "s",
                                      {{"p", 1.0f}, {"n", 1e3f}, {"u", 1e6f}, {"f", 1e-3f}});
    if (const Attribute *capacitance = root.find("capacitive_load_unit")) {
      if (capacitance->values.size() != 2)
        fail(capacitance->line, "capacitive_load_unit needs two values");
      float multiplier = number(capacitance->values[0], capacitance->line);
      library_.units.capacitance =
        multiplier * unitScale(capacitance->values[1], capacitance->line, "f",
                               {{"f", 1.0f}, {"p", 1e3f}, {"n", 1e6f}, {"a", 1e-3f}});
    }
    if (const Attribute *power = root.find("leakage_power_unit"))
      library_.units.power = unitScale(power->values[0], power->line, "w",
                                       {{"p", 1.0f}, {"n", 1e3f}, {"u", 1e6f}, {"m", 1e9f},
                                        {"f", 1e-3f}});
    if (const Attribute *transition = root.find("default_max_transition"))
      library_.default_max_transition =
        number(transition->values[0], transition->line) * library_.units.time;
    if (const Attribute *voltage = root.find("nom_voltage"))
      library_.nominal_voltage = number(voltage->values[0], voltage->line);
  }

  float axisScale(AxisVariable variable) const
  {
    switch (variable) {
    case AxisVariable::InputSlew:
    case AxisVariable::RelatedPinSlew:
    case AxisVariable::ConstrainedPinSlew:
      return library_.units.time;
    case AxisVariable::LoadCapacitance:
      return library_.units.capacitance;
    default:
      return 1.0f;
    }
  }

  void readTemplate(const Group &group)
  {
    Template entry;
    if (const Attribute *variable = group.find("variable_1")) {
      entry.variable1 = axisVariable(variable->values[0]);
      entry.order = 1;
    }
    if (const Attribute *variable = group.find("variable_2")) {
      entry.variable2 = axisVariable(variable->values[0]);
      entry.order = 2;
    }
    if (group.find("variable_3"))
      entry.order = 3;
    if (const Attribute *index = group.find("index_1"))
      entry.index1 = numbers(index->values, index->line);
    if (const Attribute *index = group.find("index_2"))
      entry.index2 = numbers(index->values, index->line);
    templates_[std::string(group.arguments[0])] = std::move(entry);
  }

  void readBusType(const Group &group)
  {
    const Attribute *from = group.find("bit_from");
    const Attribute *to = group.find("bit_to");
    if (from && to)
      bus_types_[std::string(group.arguments[0])] = {
        static_cast<int>(number(from->values[0], from->line)),
        static_cast<int>(number(to->values[0], to->line))};
  }

  void readTable(const Group &group, Table &table, float value_scale)
  {
    std::string template_name = group.arguments.empty() ? "scalar" : std::string(group.arguments[0]);
    const Attribute *values = group.find("values");
    if (!values)
      fail(group.line, std::string(group.type) + " has no values");
    std::vector<float> data = numbers(values->values, values->line);
    for (float &value : data)
      value *= value_scale;

    if (template_name == "scalar") {
      if (data.size() != 1)
        fail(group.line, "scalar table with several values");
      table.setConstant(data[0]);
      return;
    }
    auto found = templates_.find(template_name);
    if (found == templates_.end())
      fail(group.line, "unknown table template " + template_name);
    const Template &entry = found->second;
    if (entry.order == 3)
      fail(group.line, "three-dimensional tables are not supported");

    TableAxis axis1{entry.variable1, entry.index1};
    if (const Attribute *index = group.find("index_1"))
      axis1.values = numbers(index->values, index->line);
    for (float &value : axis1.values)
      value *= axisScale(axis1.variable);

    if (entry.order <= 1) {
      if (data.size() != axis1.values.size())
        fail(group.line, "table size does not match its index");
      table.set(std::move(axis1), std::move(data));
      return;
    }
    TableAxis axis2{entry.variable2, entry.index2};
    if (const Attribute *index = group.find("index_2"))
      axis2.values = numbers(index->values, index->line);
    for (float &value : axis2.values)
      value *= axisScale(axis2.variable);
    if (data.size() != axis1.values.size() * axis2.values.size())
      fail(group.line, "table size does not match its indices");
    table.set(std::move(axis1), std::move(axis2), std::move(data));
  }

  static PinDirection direction(std::string_view text)
  {
    if (text == "input")
      return PinDirection::Input;
    if (text == "output")
      return PinDirection::Output;
    if (text == "inout")
      return PinDirection::Inout;
    if (text == "internal")
      return PinDirection::Internal;
    return PinDirection::Unknown;
  }

  static TimingType timingType(std::string_view text)
  {
    static const std::unordered_map<std::string_view, TimingType> types = {
      {"combinational", TimingType::Combinational},
      {"combinational_rise", TimingType::CombinationalRise},
      {"combinational_fall", TimingType::CombinationalFall},
      {"three_state_enable", TimingType::ThreeStateEnable},
      {"three_state_disable", TimingType::ThreeStateDisable},
      {"rising_edge", TimingType::RisingEdge},
      {"falling_edge", TimingType::FallingEdge},
      {"preset", TimingType::Preset},
      {"clear", TimingType::Clear},
      {"setup_rising", TimingType::SetupRising},
      {"setup_falling", TimingType::SetupFalling},
      {"hold_rising", TimingType::HoldRising},
      {"hold_falling", TimingType::HoldFalling},
      {"recovery_rising", TimingType::RecoveryRising},
      {"recovery_falling", TimingType::RecoveryFalling},
      {"removal_rising", TimingType::RemovalRising},
      {"removal_falling", TimingType::RemovalFalling}};
    auto found = types.find(text);
    return found == types.end() ? TimingType::Other : found->second;
  }

  static std::string joined(const Attribute &attribute)
  {
    std::string text;
    for (std::string_view part : attribute.values) {
      if (!text.empty())
        text += ' ';
      text += part;
    }
    return text;
  }

  // Pin attributes go to every pin in targets, so a bus sets all its bits.
  void readPinAttributes(const Group &group, LibertyCell &cell, const std::vector<int> &targets)
  {
    float time = library_.units.time;
    float capacitance_unit = library_.units.capacitance;
    for (const Attribute &attribute : group.attributes) {
      std::string_view name = attribute.name;
      for (int index : targets) {
        LibertyPin &pin = cell.pins[index];
        if (name == "direction")
          pin.direction = direction(attribute.values[0]);
        else if (name == "capacitance") {
          float value = number(attribute.values[0], attribute.line) * capacitance_unit;
          pin.capacitance[0][0] = pin.capacitance[0][1] = value;
          pin.capacitance[1][0] = pin.capacitance[1][1] = value;
        }
        else if (name == "rise_capacitance") {
          float value = number(attribute.values[0], attribute.line) * capacitance_unit;
          pin.capacitance[0][0] = pin.capacitance[0][1] = value;
        }
        else if (name == "fall_capacitance") {
          float value = number(attribute.values[0], attribute.line) * capacitance_unit;
          pin.capacitance[1][0] = pin.capacitance[1][1] = value;
        }
        else if (name == "rise_capacitance_range" || name == "fall_capacitance_range") {
          if (attribute.values.size() != 2)
            fail(attribute.line, std::string(name) + " needs two values");
          int edge = name[0] == 'r' ? 0 : 1;
          pin.capacitance[edge][0] = number(attribute.values[0], attribute.line) * capacitance_unit;
          pin.capacitance[edge][1] = number(attribute.values[1], attribute.line) * capacitance_unit;
        }
        else if (name == "max_transition")
          pin.max_transition = number(attribute.values[0], attribute.line) * time;
        else if (name == "max_capacitance")
          pin.max_capacitance = number(attribute.values[0], attribute.line) * capacitance_unit;
        else if (name == "min_capacitance")
          pin.min_capacitance = number(attribute.values[0], attribute.line) * capacitance_unit;
        else if (name == "max_fanout")
          pin.max_fanout = number(attribute.values[0], attribute.line);
        else if (name == "function")
          pin.function_text = joined(attribute);
        else if (name == "clock")
          pin.is_clock = attribute.values[0] == "true";
      }
    }
  }

  void readTimingGroups(const Group &group, LibertyCell &cell, const std::vector<int> &targets,
                        std::vector<std::pair<const Group *, std::vector<int>>> &pending)
  {
    for (const Group &child : group.groups)
      if (child.type == "timing")
        pending.emplace_back(&child, targets);
  }

  int addPin(LibertyCell &cell, const std::string &name, const std::string &bus)
  {
    int index = cell.findPin(name);
    if (index >= 0)
      return index;
    LibertyPin pin;
    pin.name = name;
    pin.bus = bus;
    cell.pins.push_back(std::move(pin));
    return static_cast<int>(cell.pins.size()) - 1;
  }

  void readCell(const Group &group)
  {
    auto cell = std::make_unique<LibertyCell>();
    cell->name = std::string(group.arguments[0]);
    cell->library = library_.name;
    cell->file = path_;

    for (const Attribute &attribute : group.attributes) {
      std::string_view name = attribute.name;
      if (name == "area")
        cell->area = number(attribute.values[0], attribute.line);
      else if (name == "cell_leakage_power") {
        cell->has_cell_leakage = true;
        cell->cell_leakage = number(attribute.values[0], attribute.line) * library_.units.power;
      }
      else if (name == "dont_use")
        cell->dont_use = attribute.values[0] == "true";
      else if (name == "interface_timing")
        cell->interface_timing = attribute.values[0] == "true";
      else if (name == "is_macro_cell")
        cell->is_macro = attribute.values[0] == "true";
      else if (name == "clock_gating_integrated_cell")
        cell->is_clock_gate = true;
      else if (name == "cell_footprint")
        cell->footprint = std::string(attribute.values[0]);
    }

    std::vector<std::pair<const Group *, std::vector<int>>> timing_groups;
    for (const Group &child : group.groups) {
      if (child.type == "pg_pin" && !child.arguments.empty()) {
        const Attribute *type = child.find("pg_type");
        cell->pg_pin_types[std::string(child.arguments[0])] =
          type ? std::string(type->values[0]) : std::string();
      }
      else if (child.type == "leakage_power") {
        LeakageGroup leakage;
        const Attribute *value = child.find("value");
        if (!value)
          fail(child.line, "leakage_power without value");
        leakage.value = number(value->values[0], value->line) * library_.units.power;
        if (const Attribute *when = child.find("when"))
          leakage.when = Expression::parse(joined(*when));
        if (const Attribute *pg = child.find("related_pg_pin"))
          leakage.related_pg_pin = std::string(pg->values[0]);
        cell->leakage.push_back(std::move(leakage));
      }
      else if (child.type == "memory")
        cell->is_memory = true;
      else if (child.type == "ff" || child.type == "latch" || child.type == "ff_bank"
               || child.type == "latch_bank" || child.type == "statetable") {
        cell->is_sequential = true;
        const Attribute *data = child.find(child.type == "latch" ? "data_in" : "next_state");
        if ((child.type == "ff" || child.type == "latch") && data) {
          Storage storage;
          if (!child.arguments.empty())
            storage.output = std::string(child.arguments[0]);
          if (child.arguments.size() > 1)
            storage.output_inverted = std::string(child.arguments[1]);
          storage.data = Expression::parse(joined(*data));
          cell->storage.push_back(std::move(storage));
        }
      }
      else if (child.type == "pin") {
        std::vector<int> targets;
        for (std::string_view name : child.arguments)
          targets.push_back(addPin(*cell, std::string(name), ""));
        readPinAttributes(child, *cell, targets);
        readTimingGroups(child, *cell, targets, timing_groups);
      }
      else if (child.type == "bus" || child.type == "bundle") {
        std::string bus_name(child.arguments.empty() ? "" : child.arguments[0]);
        std::vector<int> targets;
        if (child.type == "bus") {
          const Attribute *bus_type = child.find("bus_type");
          if (!bus_type)
            fail(child.line, "bus without bus_type");
          auto found = bus_types_.find(std::string(bus_type->values[0]));
          if (found == bus_types_.end())
            fail(child.line, "unknown bus_type " + std::string(bus_type->values[0]));
          auto [from, to] = found->second;
          int step = from <= to ? 1 : -1;
          for (int bit = from;; bit += step) {
            targets.push_back(addPin(*cell, bus_name + "[" + std::to_string(bit) + "]", bus_name));
            if (bit == to)
              break;
          }
        }
        else if (const Attribute *members = child.find("members")) {
          for (std::string_view member : members->values)
            targets.push_back(addPin(*cell, std::string(member), bus_name));
        }
        readPinAttributes(child, *cell, targets);
        readTimingGroups(child, *cell, targets, timing_groups);
        for (const Group &bit : child.groups) {
          if (bit.type != "pin")
            continue;
          std::vector<int> bit_targets;
          for (std::string_view name : bit.arguments) {
            int index = cell->findPin(std::string(name));
            if (index < 0)
              index = addPin(*cell, std::string(name), bus_name);
            bit_targets.push_back(index);
          }
          readPinAttributes(bit, *cell, bit_targets);
          readTimingGroups(bit, *cell, bit_targets, timing_groups);
        }
      }
    }

    for (LibertyPin &pin : cell->pins)
      if (!pin.function_text.empty())
        pin.function = Expression::parse(pin.function_text);

    for (auto &[timing, targets] : timing_groups)
      readTiming(*timing, *cell, targets);

    library_.cells.push_back(std::move(cell));
  }

  // Expands a related_pin list, which may name a bus, into pin indices.
  std::vector<int> relatedPins(const Attribute &attribute, LibertyCell &cell)
  {
    std::vector<int> result;
    for (std::string_view part : attribute.values) {
      size_t position = 0;
      while (position < part.size()) {
        while (position < part.size() && part[position] == ' ')
          position++;
        size_t start = position;
        while (position < part.size() && part[position] != ' ')
          position++;
        if (start == position)
          continue;
        std::string name(part.substr(start, position - start));
        int index = cell.findPin(name);
        if (index >= 0) {
          result.push_back(index);
          continue;
        }
        bool found_bus = false;
        for (size_t i = 0; i < cell.pins.size(); i++)
          if (cell.pins[i].bus == name) {
            result.push_back(static_cast<int>(i));
            found_bus = true;
          }
        if (!found_bus)
          fail(attribute.line, "related_pin " + name + " is not a pin of " + cell.name);
      }
    }
    return result;
  }

  void readTiming(const Group &group, LibertyCell &cell, const std::vector<int> &targets)
  {
    const Attribute *related = group.find("related_pin");
    if (!related)
      return;
    std::vector<int> from_pins = relatedPins(*related, cell);

    TimingArc prototype;
    if (const Attribute *sense = group.find("timing_sense")) {
      if (sense->values[0] == "positive_unate")
        prototype.sense = TimingSense::PositiveUnate;
      else if (sense->values[0] == "negative_unate")
        prototype.sense = TimingSense::NegativeUnate;
      else
        prototype.sense = TimingSense::NonUnate;
    }
    if (const Attribute *type = group.find("timing_type"))
      prototype.type = timingType(type->values[0]);
    if (const Attribute *when = group.find("when"))
      prototype.when = joined(*when);

    float time = library_.units.time;
    for (const Group &table : group.groups) {
      if (table.type == "cell_rise")
        readTable(table, prototype.cell_rise, time);
      else if (table.type == "cell_fall")
        readTable(table, prototype.cell_fall, time);
      else if (table.type == "rise_transition")
        readTable(table, prototype.rise_transition, time);
      else if (table.type == "fall_transition")
        readTable(table, prototype.fall_transition, time);
      else if (table.type == "rise_constraint")
        readTable(table, prototype.rise_constraint, time);
      else if (table.type == "fall_constraint")
        readTable(table, prototype.fall_constraint, time);
    }

    // A bus-to-bus arc pairs bits one to one, otherwise each target
    // gets an arc from every related pin.
    bool bitwise = from_pins.size() == targets.size() && targets.size() > 1
      && !cell.pins[from_pins[0]].bus.empty() && !cell.pins[targets[0]].bus.empty();
    for (size_t t = 0; t < targets.size(); t++) {
      for (size_t f = 0; f < from_pins.size(); f++) {
        if (bitwise && f != t)
          continue;
        TimingArc arc = prototype;
        arc.from_pin = from_pins[f];
        arc.to_pin = targets[t];
        int index = static_cast<int>(cell.arcs.size());
        cell.pins[arc.to_pin].arcs_to.push_back(index);
        cell.pins[arc.from_pin].arcs_from.push_back(index);
        cell.arcs.push_back(std::move(arc));
      }
    }
  }

  const std::string &path_;
  LibertyLibrary &library_;
  std::unordered_map<std::string, Template> templates_;
  std::unordered_map<std::string, std::pair<int, int>> bus_types_;
};

}  // namespace

std::unique_ptr<LibertyLibrary> readLiberty(const std::string &path,
                                            const LibertyReadOptions &options)
{
  std::string text = readTextFile(path);
  Parser parser(text, path, options.cells);
  Group root = parser.parseLibrary();
  auto library = std::make_unique<LibertyLibrary>();
  Interpreter interpreter(path, *library);
  interpreter.run(root);
  return library;
}

std::vector<std::unique_ptr<LibertyLibrary>> readLibraries(
    const std::vector<std::string> &paths,
    const LibertyReadOptions &options,
    int threads)
{
  std::vector<std::unique_ptr<LibertyLibrary>> libraries(paths.size());
  std::vector<std::string> errors(paths.size());
  std::atomic<size_t> next{0};
  auto work = [&]() {
    for (size_t index = next++; index < paths.size(); index = next++) {
      try {
        libraries[index] = readLiberty(paths[index], options);
      }
      catch (const std::exception &error) {
        errors[index] = error.what();
      }
    }
  };
  int count = std::max(1, std::min<int>(threads, static_cast<int>(paths.size())));
  std::vector<std::thread> workers;
  for (int i = 1; i < count; i++)
    workers.emplace_back(work);
  work();
  for (std::thread &worker : workers)
    worker.join();
  for (const std::string &error : errors)
    if (!error.empty())
      throw InputError(error);
  return libraries;
}

}  // namespace tympanum
