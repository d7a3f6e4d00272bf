#pragma once

#include <chrono>
#include <string>

namespace tympanum {

class RunClock {
public:
  RunClock() : start_(std::chrono::steady_clock::now()) {}
  double seconds() const
  {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
  }

private:
  std::chrono::steady_clock::time_point start_;
};

// Peak resident memory of this process in MB.
double peakMemoryMegabytes();

// "wall time 12.3 s, peak memory 456.7 MB"
std::string runSummary(const RunClock &clock);

}  // namespace tympanum
