#pragma once

#include <cstdint>
#include <string>
#include <utility>
#include <vector>

namespace tympanum {

// A Liberty boolean expression (function, when) over named pins.
class Expression {
public:
  static Expression parse(const std::string &text);

  bool empty() const { return root_ < 0; }
  const std::string &text() const { return text_; }
  const std::vector<std::string> &variables() const { return variables_; }
  int variableIndex(const std::string &name) const;

  // Bit i of assignment is the value of variables()[i].
  bool evaluate(uint64_t assignment) const;

  // Probability of the expression being true with every variable
  // independent, duty[i] being the probability that variable i is one.
  double probability(const std::vector<double> &duty) const;

  // Truth table over an ordered list of names, bit k for the
  // assignment whose bit j is names[j]. At most six names.
  uint64_t truthTable(const std::vector<std::string> &names) const;

private:
  enum class Op : uint8_t { Variable, Not, And, Or, Xor, One, Zero };
  struct Node {
    Op op;
    int left = -1;
    int right = -1;
    int variable = -1;
  };

  bool evaluateNode(int node, uint64_t assignment) const;

  std::string text_;
  std::vector<Node> nodes_;
  std::vector<std::string> variables_;
  int root_ = -1;
  // Set when the expression is a plain conjunction of literals, the usual
  // shape of a leakage state, so its probability is a product.
  bool conjunction_ = false;
  std::vector<std::pair<int, bool>> literals_;

  friend class ExpressionParser;
};

}  // namespace tympanum
