#include "run_stats.hh"

#include <sys/resource.h>

namespace tympanum {

double peakMemoryMegabytes()
{
  struct rusage usage {};
  getrusage(RUSAGE_SELF, &usage);
  return usage.ru_maxrss / 1024.0;
}

}  // namespace tympanum
