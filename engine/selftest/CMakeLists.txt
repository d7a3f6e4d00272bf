add_executable(engine_selftest selftest.cc)
target_link_libraries(engine_selftest PRIVATE tympanum_engine)
add_test(NAME engine.selftest COMMAND engine_selftest ${CMAKE_CURRENT_BINARY_DIR})
