#pragma once

#include <atomic>
#include <condition_variable>
#include <cstddef>
#include <exception>
#include <functional>
#include <mutex>
#include <thread>
#include <vector>

namespace tympanum {

// Fixed set of worker threads that run one parallel loop at a time.
class ThreadPool {
public:
  explicit ThreadPool(int threads);
  ~ThreadPool();
  ThreadPool(const ThreadPool &) = delete;
  ThreadPool &operator=(const ThreadPool &) = delete;

  int size() const { return threads_; }

  // Calls body(begin, end, worker) over [0, count) in chunks of grain
  // items; worker is 0 for the calling thread and below size() for the
  // rest. The first exception thrown by body is rethrown here.
  void parallelFor(size_t count,
                   const std::function<void(size_t, size_t, int)> &body,
                   size_t grain = 0);

  // Per-item form.
  template <typename Body>
  void forEach(size_t count, Body body, size_t grain = 0)
  {
    parallelFor(count, [&](size_t begin, size_t end, int worker) {
      for (size_t i = begin; i < end; i++)
        body(i, worker);
    }, grain);
  }

private:
  void workerLoop(int worker);
  void runChunks(int worker);

  int threads_;
  std::vector<std::thread> workers_;
  std::mutex mutex_;
  std::condition_variable start_;
  std::condition_variable done_;
  bool stopping_ = false;
  unsigned generation_ = 0;
  int busy_ = 0;

  const std::function<void(size_t, size_t, int)> *body_ = nullptr;
  size_t count_ = 0;
  size_t grain_ = 1;
  std::atomic<size_t> next_{0};
  std::exception_ptr error_;
  std::mutex error_mutex_;
};

}  // namespace tympanum
