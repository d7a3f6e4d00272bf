#include "run_stats.hh"

#include <sys/resource.h>

#include <cstdio>

namespace tympanum {

double peakMemoryMegabytes()
{
  struct rusage usage {};
  getrusage(RUSAGE_SELF, &usage);
  return usage.ru_maxrss / 1024.0;
}

std::string runSummary(const RunClock &clock)
{
  char text[96];
  std::snprintf(text, sizeof(text), "wall time %.1f s, peak memory %.1f MB",
                clock.seconds(), peakMemoryMegabytes());
  return text;
}

}  // namespace tympanum
