#include "parallel.hh"

#include <algorithm>

namespace tympanum {

ThreadPool::ThreadPool(int threads) : threads_(std::max(1, threads))
{
  for (int worker = 1; worker < threads_; worker++)
    workers_.emplace_back([this, worker] { workerLoop(worker); });
}

ThreadPool::~ThreadPool()
{
  {
    std::lock_guard<std::mutex> lock(mutex_);
    stopping_ = true;
  }
  start_.notify_all();
  for (std::thread &thread : workers_)
    thread.join();
}

void ThreadPool::runChunks(int worker)
{
  for (;;) {
    size_t begin = next_.fetch_add(grain_);
    if (begin >= count_)
      return;
    size_t end = std::min(count_, begin + grain_);
    try {
      (*body_)(begin, end, worker);
    }
    catch (...) {
      std::lock_guard<std::mutex> lock(error_mutex_);
      if (!error_)
        error_ = std::current_exception();
      next_.store(count_);
    }
  }
}

void ThreadPool::workerLoop(int worker)
{
  unsigned seen = 0;
  for (;;) {
    {
      std::unique_lock<std::mutex> lock(mutex_);
      start_.wait(lock, [&] { return stopping_ || generation_ != seen; });
      if (stopping_)
        return;
      seen = generation_;
    }
    runChunks(worker);
    {
      std::lock_guard<std::mutex> lock(mutex_);
      busy_--;
    }
    done_.notify_all();
  }
}

void ThreadPool::parallelFor(size_t count,
                             const std::function<void(size_t, size_t, int)> &body,
                             size_t grain)
{
  if (count == 0)
    return;
  if (grain == 0)
    grain = std::max<size_t>(1, count / (static_cast<size_t>(threads_) * 8));
  if (threads_ == 1 || count <= grain) {
    body(0, count, 0);
    return;
  }

  {
    std::lock_guard<std::mutex> lock(mutex_);
    body_ = &body;
    count_ = count;
    grain_ = grain;
    next_.store(0);
    error_ = nullptr;
    busy_ = threads_ - 1;
    generation_++;
  }
  start_.notify_all();
  runChunks(0);
  {
    std::unique_lock<std::mutex> lock(mutex_);
    done_.wait(lock, [&] { return busy_ == 0; });
    body_ = nullptr;
  }
  if (error_)
    std::rethrow_exception(error_);
}

}  // namespace tympanum
