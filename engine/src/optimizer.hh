#pragma once

#include <cmath>
#include <map>
#include <string>
#include <vector>

#include "design.hh"
#include "timer.hh"

namespace tympanum {

class ThreadPool;

enum class Phase { Physical, Swap };

struct OptimizeOptions {
  Phase phase = Phase::Swap;
  Margins margins;
  std::string reference;    // export folder of the start, for floors
  std::string obligations;  // file of timing and electrical obligations
  bool repair_only = false;  // the obligation repair alone, no raise
  int lagrangian_iterations = 24;
  bool verbose = true;
};

struct LeftAlone {
  std::string reason;
  std::string detail;
};

// One obligation of the swap phase and what became of it. A timing
// obligation covers every transition of its check.
struct ObligationStatus {
  int scene = -1;
  int pin = -1;
  std::string kind;  // a check kind, or slew, cap, fanout
  std::string tag;   // "-" for electrical
  bool electrical = false;
  int limit_kind = -1;
  double target = NAN;
  double start = NAN;      // slack or electrical value in the export
  double predicted = NAN;  // after the engine's changes
  bool met = false;
  std::string reason;
  std::vector<int> repair;  // instances changed for it
};

struct OptimizeResult {
  std::vector<Move> changes;               // in the order applied
  std::map<int, LeftAlone> left_alone;     // by instance
  double leakage_start = 0.0;
  double leakage_predicted = 0.0;
  double area_start = 0.0;
  double area_predicted = 0.0;
  int obligations = 0;
  int obligations_unmet = 0;
  std::map<int, std::string> repaired_checks;  // by instance, the obligation that its lowering repaired
  std::vector<ObligationStatus> obligation_status;
  std::vector<std::string> log;
};

class Optimizer {
public:
  Optimizer(Design &design, Timer &timer, ThreadPool &pool, const OptimizeOptions &options);
  OptimizeResult run();

private:
  void computeFloors();
  void blockCones();
  void collectCandidates();
  std::vector<Move> movesOf(int inst) const;
  bool allowed(int inst, std::string &reason, std::string &detail) const;
  void readObligations();
  void repairObligations();
  void repairElectrical(ObligationStatus &obligation);
  std::string driverReason(int inst) const;
  bool applyIfEndpointsHold(const Move &move, int scene, int row);
  bool endpointsHold(const std::vector<std::vector<float>> &before) const;
  std::vector<std::vector<float>> slacksNow() const;
  void takeBack(const Move &move, bool was_changed, size_t changes);
  void finishObligations();
  void lagrangian();
  void relax(const std::vector<int> &start, std::vector<Move> start_changes, std::vector<uint8_t> start_changed);
  void greedy();
  void restore();
  bool apply(const Move &move);
  void undo(int change);
  std::string describe(const Violation &violation, bool physical) const;
  std::vector<std::pair<int, int>> brokenChecks(bool physical_cones) const;
  void note(const std::string &line);
  double optionLeakage(int inst, int master) const;

  Design &design_;
  Timer &timer_;
  ThreadPool &pool_;
  OptimizeOptions options_;
  OptimizeResult result_;

  std::vector<std::vector<float>> floors_;
  std::vector<std::vector<uint8_t>> obligation_;  // by scene, check row
  std::vector<int> blocked_check_;   // by pin: a check that bars physical changes downstream, or -1
  std::vector<int> blocked_scene_;
  std::vector<std::vector<double>> leakage_;      // by instance, by option
  std::vector<int> original_master_;
  std::vector<uint8_t> changed_;
  std::vector<uint8_t> repaired_;  // by instance: changed by the obligation repair
  struct Repair {
    int scene;
    int row;
    float floor;
  };
  std::vector<Repair> repairs_;
  std::vector<int> repair_group_;  // by repair, its entry in obligation_status
  std::vector<ObligationStatus> electrical_;
  std::vector<LeftAlone> last_refusal_;
  std::vector<int> candidates_;
};

}  // namespace tympanum
