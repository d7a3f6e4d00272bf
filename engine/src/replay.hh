#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "design.hh"
#include "timer.hh"

namespace tympanum {

// One row of changes.tsv, resolved against the export it was made from.
struct ChangeRow {
  int line = 0;
  MoveKind kind = MoveKind::Swap;
  int inst = -1;
  int from = -1;   // master; a removal may name one its cell took earlier in the run
  int to = -1;     // master, -1 for a removal
  int inst2 = -1;  // second inverter of a pair
};

// Reads a change set of this export. Any row that does not fit the export
// throws InputError.
std::vector<ChangeRow> readChangeSet(const Design &design, const std::string &path);

// Commits the rows in order and retimes every scene.
void applyChangeSet(Timer &timer, const std::vector<ChangeRow> &changes);

// Pins whose timing a change can move: the fan-out of each changed cell's
// outputs and of the drivers of its inputs, on the graph before any change.
std::vector<uint8_t> changeCone(const Timer &timer, const std::vector<ChangeRow> &changes);

}  // namespace tympanum
