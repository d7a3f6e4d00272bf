cmake_minimum_required(VERSION 3.16)
project(tympanum_engine LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()

find_package(ZLIB REQUIRED)
find_package(Threads REQUIRED)

add_compile_options(-Wall -Wextra -Wno-unused-parameter)

add_library(tympanum_engine STATIC
  src/text_file.cc
  src/expression.cc
  src/liberty.cc
  src/liberty_reader.cc
  src/leakage.cc
  src/spef.cc
  src/parallel.cc
  src/run_stats.cc
  src/hash.cc
  src/tsv.cc
  src/design.cc
  src/timer.cc
  src/optimizer.cc
  src/replay.cc
  src/errors.cc
  src/signatures.cc
)
target_include_directories(tympanum_engine PUBLIC src)
target_link_libraries(tympanum_engine PUBLIC ZLIB::ZLIB Threads::Threads)

add_executable(tympanum-engine src/main.cc)
target_link_libraries(tympanum-engine PRIVATE tympanum_engine)

enable_testing()

add_subdirectory(selftest)
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/CMakeLists.txt)
  add_subdirectory(tests)
endif()
