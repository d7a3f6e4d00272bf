#pragma once

#include <chrono>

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

}  // namespace tympanum
