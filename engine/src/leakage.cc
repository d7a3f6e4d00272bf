#include "leakage.hh"

#include <algorithm>

namespace tympanum {

CellLeakage::CellLeakage(const LibertyCell &cell) : cell_(cell)
{
  std::vector<std::string> supplies;
  for (const LeakageGroup &group : cell.leakage) {
    // Groups of ground or other supply pins are ignored. A group naming no
    // pg pin, or one the cell does not declare, is kept under no pin.
    std::string supply;
    auto found = cell.pg_pin_types.find(group.related_pg_pin);
    if (!group.related_pg_pin.empty() && found != cell.pg_pin_types.end()) {
      if (found->second != "primary_power")
        continue;
      supply = group.related_pg_pin;
    }
    auto position = std::find(supplies.begin(), supplies.end(), supply);
    State state;
    state.supply = static_cast<int>(position - supplies.begin());
    if (position == supplies.end())
      supplies.push_back(supply);
    state.value = group.value;
    if (!group.when.empty()) {
      state.when = &group.when;
      for (const std::string &name : group.when.variables()) {
        auto known = std::find(variables_.begin(), variables_.end(), name);
        state.variables.push_back(static_cast<int>(known - variables_.begin()));
        if (known == variables_.end())
          variables_.push_back(name);
      }
    }
    states_.push_back(std::move(state));
  }
  supplies_ = static_cast<int>(supplies.size());
}

bool CellLeakage::constantOne(const State &state, const std::vector<int> &constant) const
{
  if (constant.empty())
    return false;
  size_t count = state.variables.size();
  uint64_t fixed = 0;
  std::vector<size_t> free;
  for (size_t i = 0; i < count; i++) {
    int value = constant[state.variables[i]];
    if (value < 0)
      free.push_back(i);
    else if (value == 1)
      fixed |= uint64_t(1) << i;
  }
  if (free.size() > 12)
    return false;
  for (uint64_t row = 0; row < (uint64_t(1) << free.size()); row++) {
    uint64_t assignment = fixed;
    for (size_t j = 0; j < free.size(); j++)
      if ((row >> j) & 1)
        assignment |= uint64_t(1) << free[j];
    if (!state.when->evaluate(assignment))
      return false;
  }
  return true;
}

double CellLeakage::evaluate(const std::vector<double> &duty,
                             const std::vector<int> &constant,
                             bool has_cell_leakage,
                             double cell_leakage) const
{
  if (states_.empty())
    return has_cell_leakage ? cell_leakage : 0.0;

  struct Sum {
    bool conditional = false;
    double conditional_leakage = 0.0;
    double duty_sum = 0.0;
    bool constant_true = false;
    double constant_true_leakage = 0.0;
    bool unconditional = false;
    double unconditional_leakage = 0.0;
  };
  std::vector<Sum> sums(supplies_);
  std::vector<double> state_duty;

  for (const State &state : states_) {
    Sum &sum = sums[state.supply];
    if (!state.when) {
      sum.unconditional = true;
      sum.unconditional_leakage = state.value;
      continue;
    }
    if (constantOne(state, constant)) {
      sum.constant_true = true;
      sum.constant_true_leakage = state.value;
      continue;
    }
    state_duty.resize(state.variables.size());
    for (size_t i = 0; i < state.variables.size(); i++)
      state_duty[i] = duty[state.variables[i]];
    double probability = state.when->probability(state_duty);
    sum.conditional_leakage += state.value * probability;
    if (state.value > 0.0f)
      sum.duty_sum += probability;
    sum.conditional = true;
  }

  double total = 0.0;
  for (const Sum &sum : sums) {
    if (sum.constant_true)
      total += sum.constant_true_leakage;
    else if (sum.conditional) {
      total += sum.conditional_leakage;
      if (has_cell_leakage)
        total += cell_leakage * (1.0 - sum.duty_sum);
    }
    else if (sum.unconditional)
      total += sum.unconditional_leakage;
  }
  return total;
}

double CellLeakage::evaluate(const std::vector<double> &duty) const
{
  return evaluate(duty, {}, cell_.has_cell_leakage, cell_.cell_leakage);
}

}  // namespace tympanum
