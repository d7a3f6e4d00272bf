#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "design.hh"

namespace tympanum {

struct ErrorOptions {
  double route_setup = 10.0;
  double route_hold = 5.0;
  double swap_margin = 2.0;
  double near_setup = 30.0;  // ps above the floor that counts as near it
  double near_hold = 20.0;
};

// Compares the predicted slacks in a folder written for the start export
// with the slacks of a later export of the same block, and prints the
// tables. With a cone (by pin of the start), the checks in it are the
// prediction's and the rest measure the reroute's noise.
void reportErrors(const Design &start, const Design &after, const std::string &predicted,
                  const std::vector<uint8_t> *cone, const ErrorOptions &options);

}  // namespace tympanum
