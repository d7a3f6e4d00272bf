find_program(TCLSH_PROGRAM NAMES tclsh tclsh8.6)
if(NOT TCLSH_PROGRAM)
  message(FATAL_ERROR "tclsh is needed for the engine tests")
endif()

set(TYMPANUM_CASES ${CMAKE_CURRENT_SOURCE_DIR}/../../tests/cases/engine)
if(DEFINED ENV{FLOW_HOME})
  set(default_flow_home $ENV{FLOW_HOME})
else()
  set(default_flow_home /opt/orfs/flow)
endif()
set(TYMPANUM_FLOW_HOME ${default_flow_home} CACHE PATH "ORFS flow folder with the asap7 platform")
set(TYMPANUM_LIB_DIR ${TYMPANUM_FLOW_HOME}/platforms/asap7/lib/NLDM)

set(engine_tests
  nldm
  cell_leakage
  leakage_total
  timer_chain
  timer_reconvergent
  timer_two_clock
  floors
  path_floors
  obligations
  victims_slew
  victims_port_buffer
  victims_unmet
  victims_no_slack
  victims_bad_input
  victims_repair_only
  removal
  removal_hold
  removal_chain
  removal_side_load
  removal_electrical
  removal_median
  removal_fanout
  bad_input
  signatures
  replay
  replay_bad_input
  errors
  errors_bad_input
  unclocked
  threads
)

foreach(test ${engine_tests})
  add_test(NAME engine.${test}
    COMMAND ${TCLSH_PROGRAM} ${CMAKE_CURRENT_SOURCE_DIR}/${test}.tcl
      $<TARGET_FILE:tympanum-engine> ${CMAKE_CURRENT_BINARY_DIR}/work/${test})
endforeach()

# Needs OpenSTA, so it is labelled apart from the engine tests.
add_test(NAME engine.cases_current
  COMMAND sh ${CMAKE_CURRENT_SOURCE_DIR}/cases_current.sh ${CMAKE_CURRENT_BINARY_DIR}/work/cases_current)
set_tests_properties(engine.cases_current PROPERTIES LABELS generator)

foreach(test ${engine_tests} cases_current)
  set_property(TEST engine.${test} APPEND PROPERTY LABELS engine)
  set_tests_properties(engine.${test} PROPERTIES
    TIMEOUT 120
    ENVIRONMENT "TYMPANUM_CASES=${TYMPANUM_CASES};TYMPANUM_LIB_DIR=${TYMPANUM_LIB_DIR};FLOW_HOME=${TYMPANUM_FLOW_HOME}")
endforeach()
