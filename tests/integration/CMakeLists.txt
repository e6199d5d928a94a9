set(integration_dir ${CMAKE_CURRENT_SOURCE_DIR})
set(integration_out ${CMAKE_CURRENT_BINARY_DIR})

# About 1 s
add_test(NAME antenna_compare
  COMMAND sh ${integration_dir}/antenna_compare.sh $<TARGET_FILE:lihir-engine> ${PROJECT_SOURCE_DIR}
          ${integration_out}/antenna_compare)

# About 3 s
add_test(NAME fill_extraction
  COMMAND sh ${integration_dir}/fill_extraction.sh $<TARGET_FILE:lihir-engine> ${PROJECT_SOURCE_DIR}
          ${integration_out}/fill_extraction)

# About 4 min on the crcsum test block, three rounds and a closing pass
add_test(NAME driver_rounds
  COMMAND sh ${integration_dir}/driver_rounds.sh $<TARGET_FILE:lihir-engine> ${PROJECT_SOURCE_DIR}
          ${integration_out}/driver_rounds)

set_tests_properties(antenna_compare fill_extraction PROPERTIES TIMEOUT 120)
set_tests_properties(driver_rounds PROPERTIES TIMEOUT 600)

# About 20 s on 4 threads: the engine's A(x) on the crcsum test block against the brute-force sampler
if(TARGET lihir-sampler)
  add_test(NAME ca_sampler
    COMMAND sh ${integration_dir}/ca_sampler.sh $<TARGET_FILE:lihir-engine> $<TARGET_FILE:lihir-sampler>
            ${PROJECT_SOURCE_DIR} ${integration_out}/ca_sampler)
  set_tests_properties(ca_sampler PROPERTIES TIMEOUT 600)
endif()

# REPLAY
# About 45 s on 4 threads: the test block's planned edits replayed onto its start with every generated name changed
add_test(NAME replay_rename COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/replay_rename/run.sh)
set_tests_properties(replay_rename PROPERTIES TIMEOUT 600
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/replay_rename")

# About 1 s: the learned records of a round's take-backs, read by the engine and carried into a later run
add_test(NAME rounds_learned COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/rounds_learned/run.tcl)
set_tests_properties(rounds_learned PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/rounds_learned")

# DRIVER CASES
add_test(NAME driver_fills COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/driver_fills/run.tcl)
add_test(NAME replay_wiring_revert COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/replay_wiring_revert/run.tcl)
set_tests_properties(replay_wiring_revert PROPERTIES ENVIRONMENT "LIHIR_BUILD=${integration_out}/replay_wiring_revert")
# About 20 s: two nets of the test block rerouted with every other net held, and spliced back
add_test(NAME driver_reroute COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/driver_reroute/reroute.tcl)
set_tests_properties(driver_reroute PROPERTIES TIMEOUT 300 ENVIRONMENT "LIHIR_BUILD=${integration_out}/driver_reroute")
foreach(case swaps forbid_swaps timing margin tracing unexplained budget)
  add_test(NAME driver_${case} COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/driver_${case}/run.sh)
  set_tests_properties(driver_${case} PROPERTIES TIMEOUT 600
    ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/driver_${case}")
endforeach()

# PATH BUDGET SHARED BY SWAPS AND FILL
# About 2 s: a swap beside a net on a path and the fill along it draw on the path's one budget
add_test(NAME budget_shared COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/budget_shared/run.sh)
set_tests_properties(budget_shared PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/budget_shared")
# About 1 s: the stages that a lost path's loss is laid to, and the edits that its early and end causes take back
add_test(NAME path_causes COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/path_causes/run.tcl)
set_tests_properties(path_causes PROPERTIES TIMEOUT 120 ENVIRONMENT "LIHIR_BUILD=${integration_out}/path_causes")

# OWNER SCRIPT
add_test(NAME owner_enclosure COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/owner_enclosure/run.sh)
set_tests_properties(owner_enclosure PROPERTIES TIMEOUT 300
  ENVIRONMENT "LIHIR_BUILD=${integration_out}/owner_enclosure")

# SPLICE CASE
# About 4 s
add_test(NAME splice_defined_via COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/splice_defined_via/run.sh)
set_tests_properties(splice_defined_via PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/splice_defined_via")

# TIMING TOLERANCE
add_test(NAME tolerance_statistic COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/tolerance_statistic/run.sh)
add_test(NAME tolerance_draw COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/tolerance_draw/run.tcl)
add_test(NAME tolerance_judge COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/tolerance_judge/run.tcl)

# KIT DECK
# About 1 min on 4 processes
add_test(NAME deck_split COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/deck_split/run.sh ${integration_out}/deck_split)
set_tests_properties(deck_split PROPERTIES TIMEOUT 600)

# ANTENNA REROUTE
# About 5 s: the SRAM pin braid of pktbuf_small, held and rerouted
add_test(NAME antenna_reroute_hold COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/antenna_reroute_hold/run.tcl)
set_tests_properties(antenna_reroute_hold PROPERTIES TIMEOUT 300
  ENVIRONMENT "LIHIR_BUILD=${integration_out}/antenna_reroute_hold")

# ROUNDS
# About 1 s: a repair that timing took back, which the antenna planner does not plan again in the same form
add_test(NAME rounds_taken_back COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/rounds_taken_back/run.tcl)
set_tests_properties(rounds_taken_back PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/rounds_taken_back")
# About 1 s: two rounds in which swaps taken back for timing forbid their sites and one taken back for a marker does not
add_test(NAME rounds_timing_sites COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/rounds_timing_sites/run.tcl)
set_tests_properties(rounds_timing_sites PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/rounds_timing_sites")
# About 10 s: a diode joined to its net's wiring by a branch on a drawn SRAM edge
add_test(NAME rounds_branch COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/rounds_branch/run.tcl)
set_tests_properties(rounds_branch PROPERTIES TIMEOUT 300 ENVIRONMENT "LIHIR_BUILD=${integration_out}/rounds_branch")
# About 20 s: a round's reroute in which the router leaves a marker on one of two edited nets
add_test(NAME rounds_reroute_marker COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/rounds_reroute_marker/run.tcl)
set_tests_properties(rounds_reroute_marker PROPERTIES TIMEOUT 300
  ENVIRONMENT "LIHIR_BUILD=${integration_out}/rounds_reroute_marker")
# About 1 s: the edited nets that a marker is laid on, and the reach of each layer of the kit
add_test(NAME reroute_marker_near COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/reroute_marker_near/run.tcl)
set_tests_properties(reroute_marker_near PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_BUILD=${integration_out}/reroute_marker_near")
# About 1 s: a replay whose reroute leaves markers on one of two nets drops only the diode and jump of that net
add_test(NAME replay_reroute_marker COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/replay_reroute_marker/run.tcl)
set_tests_properties(replay_reroute_marker PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/replay_reroute_marker")
# About 10 s: the same with the router's own marker, on three routed nets
add_test(NAME replay_reroute_routed COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/replay_reroute_routed/run.tcl)
set_tests_properties(replay_reroute_routed PROPERTIES TIMEOUT 300
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/replay_reroute_routed")
# The antenna charges of the nets whose edits the router's checker refused, returned after a round's reroute
add_test(NAME rounds_charges COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/rounds_charges/run.tcl)
set_tests_properties(rounds_charges PROPERTIES TIMEOUT 60 ENVIRONMENT "LIHIR_BUILD=${integration_out}/rounds_charges")
# About 2 s: the row under a diode or decap taken back, as its round had it and legal in check_placement
add_test(NAME revert_diode_fillers COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/revert_diode_fillers/run.tcl)
set_tests_properties(revert_diode_fillers PROPERTIES TIMEOUT 120
  ENVIRONMENT "LIHIR_BUILD=${integration_out}/revert_diode_fillers")
# About 1 s: take-backs that a later round replaced, which the unfixed report leaves out
add_test(NAME unfixed_replaced COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/unfixed_replaced/run.tcl)
set_tests_properties(unfixed_replaced PROPERTIES TIMEOUT 60 ENVIRONMENT "LIHIR_BUILD=${integration_out}/unfixed_replaced")

# ENGINE THREADS
# About 1.5 min alone: the via and fill planners on the test block with 1 and 4 threads, compared file by file
add_test(NAME engine_threads COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/engine_threads/run.sh)
set_tests_properties(engine_threads PROPERTIES TIMEOUT 600
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/engine_threads")

# About 30 s: the final row of a finishing run on the test block against a fresh timing of its finished DEF
add_test(NAME driver_final_timing COMMAND sh ${PROJECT_SOURCE_DIR}/tests/cases/driver_final_timing/run.sh)
set_tests_properties(driver_final_timing PROPERTIES TIMEOUT 600
  ENVIRONMENT "LIHIR_ENGINE=$<TARGET_FILE:lihir-engine>;LIHIR_BUILD=${integration_out}/driver_final_timing")
