#pragma once

#include <stdexcept>
#include <string>

namespace tympanum {

class InputError : public std::runtime_error {
public:
  using std::runtime_error::runtime_error;
};

// Reads a plain or gzip-compressed file whole.
std::string readTextFile(const std::string &path);

}  // namespace tympanum
