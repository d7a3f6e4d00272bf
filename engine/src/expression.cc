#include "expression.hh"

#include <cctype>

#include "text_file.hh"

namespace tympanum {

class ExpressionParser {
public:
  ExpressionParser(const std::string &text, Expression &expression) :
    text_(text), expression_(expression) {}

  int parseAll()
  {
    skipSpace();
    if (position_ == text_.size())
      return -1;
    int node = parseOr();
    skipSpace();
    if (position_ != text_.size())
      fail("unexpected character");
    return node;
  }

private:
  using Op = Expression::Op;

  void fail(const char *what)
  {
    throw InputError(std::string("expression \"") + text_ + "\": " + what);
  }

  void skipSpace()
  {
    while (position_ < text_.size()
           && (std::isspace(static_cast<unsigned char>(text_[position_]))
               || text_[position_] == '"' || text_[position_] == '\\'))
      position_++;
  }

  int add(Op op, int left = -1, int right = -1, int variable = -1)
  {
    expression_.nodes_.push_back({op, left, right, variable});
    return static_cast<int>(expression_.nodes_.size()) - 1;
  }

  static bool isNameChar(char c)
  {
    return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '['
      || c == ']' || c == '.' || c == ':' || c == '$';
  }

  bool startsOperand()
  {
    skipSpace();
    if (position_ >= text_.size())
      return false;
    char c = text_[position_];
    return c == '(' || c == '!' || isNameChar(c);
  }

  int parseOr()
  {
    int left = parseAnd();
    for (;;) {
      skipSpace();
      if (position_ < text_.size() && (text_[position_] == '+' || text_[position_] == '|')) {
        position_++;
        left = add(Op::Or, left, parseAnd());
      }
      else
        return left;
    }
  }

  int parseAnd()
  {
    int left = parseXor();
    for (;;) {
      skipSpace();
      if (position_ < text_.size() && (text_[position_] == '*' || text_[position_] == '&')) {
        position_++;
        left = add(Op::And, left, parseXor());
      }
      else if (startsOperand())
        left = add(Op::And, left, parseXor());
      else
        return left;
    }
  }

  int parseXor()
  {
    int left = parseUnary();
    for (;;) {
      skipSpace();
      if (position_ < text_.size() && text_[position_] == '^') {
        position_++;
        left = add(Op::Xor, left, parseUnary());
      }
      else
        return left;
    }
  }

  int parseUnary()
  {
    skipSpace();
    if (position_ < text_.size() && text_[position_] == '!') {
      position_++;
      return add(Op::Not, parseUnary());
    }
    int node = parsePrimary();
    for (;;) {
      skipSpace();
      if (position_ < text_.size() && text_[position_] == '\'') {
        position_++;
        node = add(Op::Not, node);
      }
      else
        return node;
    }
  }

  int parsePrimary()
  {
    skipSpace();
    if (position_ >= text_.size())
      fail("operand expected");
    char c = text_[position_];
    if (c == '(') {
      position_++;
      int node = parseOr();
      skipSpace();
      if (position_ >= text_.size() || text_[position_] != ')')
        fail("missing )");
      position_++;
      return node;
    }
    size_t start = position_;
    while (position_ < text_.size() && isNameChar(text_[position_]))
      position_++;
    if (start == position_)
      fail("operand expected");
    std::string name = text_.substr(start, position_ - start);
    if (name == "1")
      return add(Op::One);
    if (name == "0")
      return add(Op::Zero);
    int variable = expression_.variableIndex(name);
    if (variable < 0) {
      expression_.variables_.push_back(name);
      variable = static_cast<int>(expression_.variables_.size()) - 1;
    }
    return add(Op::Variable, -1, -1, variable);
  }

  const std::string &text_;
  Expression &expression_;
  size_t position_ = 0;
};

Expression Expression::parse(const std::string &text)
{
  Expression expression;
  expression.text_ = text;
  ExpressionParser parser(text, expression);
  expression.root_ = parser.parseAll();
  if (expression.variables_.size() > 24)
    throw InputError("expression \"" + text + "\" has too many variables");

  // Conjunction of literals
  std::vector<int> pending;
  if (expression.root_ >= 0)
    pending.push_back(expression.root_);
  bool conjunction = true;
  std::vector<std::pair<int, bool>> literals;
  while (!pending.empty() && conjunction) {
    const Node &node = expression.nodes_[pending.back()];
    pending.pop_back();
    if (node.op == Op::And) {
      pending.push_back(node.left);
      pending.push_back(node.right);
    }
    else if (node.op == Op::Variable)
      literals.emplace_back(node.variable, true);
    else if (node.op == Op::Not && expression.nodes_[node.left].op == Op::Variable)
      literals.emplace_back(expression.nodes_[node.left].variable, false);
    else
      conjunction = false;
  }
  if (conjunction && expression.root_ >= 0) {
    // A variable used twice makes the product wrong, so fall back.
    std::vector<bool> seen(expression.variables_.size(), false);
    for (auto &[variable, positive] : literals) {
      if (seen[variable])
        conjunction = false;
      seen[variable] = true;
    }
  }
  expression.conjunction_ = conjunction && expression.root_ >= 0;
  if (expression.conjunction_)
    expression.literals_ = std::move(literals);
  return expression;
}

int Expression::variableIndex(const std::string &name) const
{
  for (size_t i = 0; i < variables_.size(); i++)
    if (variables_[i] == name)
      return static_cast<int>(i);
  return -1;
}

bool Expression::evaluateNode(int index, uint64_t assignment) const
{
  const Node &node = nodes_[index];
  switch (node.op) {
  case Op::Variable:
    return (assignment >> node.variable) & 1;
  case Op::Not:
    return !evaluateNode(node.left, assignment);
  case Op::And:
    return evaluateNode(node.left, assignment) && evaluateNode(node.right, assignment);
  case Op::Or:
    return evaluateNode(node.left, assignment) || evaluateNode(node.right, assignment);
  case Op::Xor:
    return evaluateNode(node.left, assignment) != evaluateNode(node.right, assignment);
  case Op::One:
    return true;
  case Op::Zero:
    return false;
  }
  return false;
}

bool Expression::evaluate(uint64_t assignment) const
{
  return root_ >= 0 && evaluateNode(root_, assignment);
}

double Expression::probability(const std::vector<double> &duty) const
{
  if (root_ < 0)
    return 0.0;
  if (conjunction_) {
    double product = 1.0;
    for (auto &[variable, positive] : literals_)
      product *= positive ? duty[variable] : 1.0 - duty[variable];
    return product;
  }
  size_t count = variables_.size();
  double sum = 0.0;
  for (uint64_t assignment = 0; assignment < (uint64_t(1) << count); assignment++) {
    if (!evaluate(assignment))
      continue;
    double weight = 1.0;
    for (size_t i = 0; i < count; i++)
      weight *= ((assignment >> i) & 1) ? duty[i] : 1.0 - duty[i];
    sum += weight;
  }
  return sum;
}

uint64_t Expression::truthTable(const std::vector<std::string> &names) const
{
  if (names.size() > 6)
    throw InputError("truth table of \"" + text_ + "\" needs more than six inputs");
  std::vector<int> position(variables_.size(), -1);
  for (size_t i = 0; i < variables_.size(); i++)
    for (size_t j = 0; j < names.size(); j++)
      if (names[j] == variables_[i])
        position[i] = static_cast<int>(j);
  for (size_t i = 0; i < variables_.size(); i++)
    if (position[i] < 0)
      throw InputError("expression \"" + text_ + "\" uses unknown pin " + variables_[i]);

  uint64_t table = 0;
  for (uint64_t row = 0; row < (uint64_t(1) << names.size()); row++) {
    uint64_t assignment = 0;
    for (size_t i = 0; i < variables_.size(); i++)
      if ((row >> position[i]) & 1)
        assignment |= uint64_t(1) << i;
    if (evaluate(assignment))
      table |= uint64_t(1) << row;
  }
  return table;
}

}  // namespace tympanum
