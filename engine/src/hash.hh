#pragma once

#include <cstdint>
#include <string>
#include <string_view>

namespace tympanum {

std::string sha256Hex(std::string_view data);
std::string sha256File(const std::string &path);

uint64_t fnv1a64(std::string_view data);
std::string hex64(uint64_t value);

}  // namespace tympanum
