#pragma once

#include <string>
#include <vector>

#include "liberty.hh"

namespace tympanum {

// State-dependent leakage of one cell, weighted the way OpenSTA's
// report_power does it.
//
// Each conditional leakage_power group of a primary power pin counts with
// the probability of its when expression, every pin independent. Where the
// states do not cover all the probability, cell_leakage_power fills the
// rest. An unconditional group counts only where a pin has no conditional
// group. States that are constant one in the logic simulation win outright.
class CellLeakage {
public:
  explicit CellLeakage(const LibertyCell &cell);

  // Variables of all when expressions, as pin names of the cell; the
  // duty vector of evaluate() is indexed the same way.
  const std::vector<std::string> &variables() const { return variables_; }

  // duty[i] is the probability that variables()[i] is one. constant[i] is
  // 0 or 1 for a pin held at a logic constant, otherwise -1; it may be empty.
  // cell_leakage_power is taken from the linked cell, as OpenSTA does.
  double evaluate(const std::vector<double> &duty,
                  const std::vector<int> &constant,
                  bool has_cell_leakage,
                  double cell_leakage) const;

  // Same, with the cell's own cell_leakage_power.
  double evaluate(const std::vector<double> &duty) const;

private:
  struct State {
    int supply = 0;
    float value = 0.0f;
    const Expression *when = nullptr;
    std::vector<int> variables;  // expression variable -> variables_ index
  };

  bool constantOne(const State &state, const std::vector<int> &constant) const;

  const LibertyCell &cell_;
  std::vector<std::string> variables_;
  std::vector<State> states_;
  int supplies_ = 0;
};

}  // namespace tympanum
