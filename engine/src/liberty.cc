#include "liberty.hh"

namespace tympanum {

// TABLE LOOKUP

size_t TableAxis::intervalIndex(float value) const
{
  size_t size = values.size();
  if (size <= 1 || value <= values[0])
    return 0;
  if (value >= values[size - 1])
    return size - 2;
  size_t lower = 0;
  size_t upper = size - 1;
  while (upper - lower > 1) {
    size_t middle = (lower + upper) / 2;
    if (value >= values[middle])
      lower = middle;
    else
      upper = middle;
  }
  return lower;
}

void Table::setConstant(float value)
{
  order_ = 0;
  constant_ = value;
}

void Table::set(TableAxis axis1, std::vector<float> values)
{
  order_ = 1;
  axis1_ = std::move(axis1);
  values_ = std::move(values);
}

void Table::set(TableAxis axis1, TableAxis axis2, std::vector<float> values)
{
  order_ = 2;
  axis1_ = std::move(axis1);
  axis2_ = std::move(axis2);
  values_ = std::move(values);
}

void Table::scale(float factor)
{
  constant_ *= factor;
  for (float &value : values_)
    value *= factor;
}

// Interpolation is done in double from float operands, as OpenSTA does,
// so results agree to the last bit of a float.
float Table::lookup(float axis_value1, float axis_value2) const
{
  if (order_ <= 0)
    return constant_;

  size_t size1 = axis1_.values.size();
  if (order_ == 1) {
    if (size1 == 1)
      return values_[0];
    size_t index = axis1_.intervalIndex(axis_value1);
    double lower = axis1_.values[index];
    double upper = axis1_.values[index + 1];
    double fraction = (axis_value1 - lower) / (upper - lower);
    return static_cast<float>((1 - fraction) * values_[index] + fraction * values_[index + 1]);
  }

  size_t size2 = axis2_.values.size();
  if (size1 == 1) {
    if (size2 == 1)
      return value(0, 0);
    size_t index2 = axis2_.intervalIndex(axis_value2);
    double lower = axis2_.values[index2];
    double upper = axis2_.values[index2 + 1];
    double fraction = (axis_value2 - lower) / (upper - lower);
    return static_cast<float>((1 - fraction) * value(0, index2) + fraction * value(0, index2 + 1));
  }
  if (size2 == 1) {
    size_t index1 = axis1_.intervalIndex(axis_value1);
    double lower = axis1_.values[index1];
    double upper = axis1_.values[index1 + 1];
    double fraction = (axis_value1 - lower) / (upper - lower);
    return static_cast<float>((1 - fraction) * value(index1, 0) + fraction * value(index1 + 1, 0));
  }

  size_t index1 = axis1_.intervalIndex(axis_value1);
  size_t index2 = axis2_.intervalIndex(axis_value2);
  double lower1 = axis1_.values[index1];
  double upper1 = axis1_.values[index1 + 1];
  double lower2 = axis2_.values[index2];
  double upper2 = axis2_.values[index2 + 1];
  double fraction1 = (axis_value1 - lower1) / (upper1 - lower1);
  double fraction2 = (axis_value2 - lower2) / (upper2 - lower2);
  double y00 = value(index1, index2);
  double y10 = value(index1 + 1, index2);
  double y11 = value(index1 + 1, index2 + 1);
  double y01 = value(index1, index2 + 1);
  return static_cast<float>((1 - fraction1) * (1 - fraction2) * y00
                            + fraction1 * (1 - fraction2) * y10
                            + fraction1 * fraction2 * y11
                            + (1 - fraction1) * fraction2 * y01);
}

float Table::axisValue(const TableAxis &axis, float slew, float capacitance) const
{
  switch (axis.variable) {
  case AxisVariable::InputSlew:
  case AxisVariable::RelatedPinSlew:
    return slew;
  case AxisVariable::LoadCapacitance:
  case AxisVariable::ConstrainedPinSlew:
    return capacitance;
  default:
    return 0.0f;
  }
}

float Table::gateValue(float input_slew, float load_capacitance) const
{
  if (order_ <= 0)
    return constant_;
  float value1 = axisValue(axis1_, input_slew, load_capacitance);
  float value2 = order_ == 2 ? axisValue(axis2_, input_slew, load_capacitance) : 0.0f;
  return lookup(value1, value2);
}

float Table::checkValue(float related_slew, float constrained_slew) const
{
  return gateValue(related_slew, constrained_slew);
}

// TIMING TYPES

bool isCheck(TimingType type)
{
  return isSetupCheck(type) || isHoldCheck(type);
}

bool isSetupCheck(TimingType type)
{
  return type == TimingType::SetupRising || type == TimingType::SetupFalling
    || type == TimingType::RecoveryRising || type == TimingType::RecoveryFalling;
}

bool isHoldCheck(TimingType type)
{
  return type == TimingType::HoldRising || type == TimingType::HoldFalling
    || type == TimingType::RemovalRising || type == TimingType::RemovalFalling;
}

bool isClockEdge(TimingType type)
{
  return type == TimingType::RisingEdge || type == TimingType::FallingEdge;
}

// CELLS AND LIBRARIES

int LibertyCell::findPin(const std::string &name) const
{
  for (size_t i = 0; i < pins.size(); i++)
    if (pins[i].name == name)
      return static_cast<int>(i);
  return -1;
}

const LibertyPin *LibertyCell::pin(const std::string &name) const
{
  int index = findPin(name);
  return index < 0 ? nullptr : &pins[index];
}

const LibertyCell *LibertyLibrary::findCell(const std::string &cell_name) const
{
  auto found = by_name_.find(cell_name);
  return found == by_name_.end() ? nullptr : found->second;
}

void LibertyLibrary::index()
{
  by_name_.clear();
  for (const auto &cell : cells)
    by_name_[cell->name] = cell.get();
}

}  // namespace tympanum
