#pragma once

#include <string>
#include <vector>

#include "design.hh"

namespace tympanum {

class ThreadPool;

// The rule's number leads the hashed text, so that a signature of an earlier
// rule never matches one of this rule.
constexpr int SignatureRule = 2;

// The first 16 hex digits of the SHA-256 of RULE|FAMILY|B:NAMES|F:NAMES,
// where the names are the registers, macro pins and ports reached through
// at most four combinational cells other than buffers, backward from the
// inputs and forward from the outputs. A register is named by its instance.
std::string instanceSignature(const Design &design, int inst, int master);

std::vector<std::string> allSignatures(const Design &design, ThreadPool &pool);

// Why the optimizer leaves the instance alone whatever the change: the
// exporter's reason, dont_touch, or clock (a register, latch or clock gate,
// a cell that drives a clock net, or any pin on the clock network as the
// engine marks it). Empty when there is none.
std::string fixedReason(const Design &design, int inst);

// For each instance with a master, the number of such instances that carry
// its signature, itself included; 0 for an instance with no master.
std::vector<int> signatureShares(const Design &design, const std::vector<std::string> &signatures);

}  // namespace tympanum
