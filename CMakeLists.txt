cmake_minimum_required(VERSION 3.20)
project(lihir LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra)

enable_testing()

# CORE LIBRARY

file(GLOB core_sources CONFIGURE_DEPENDS ${PROJECT_SOURCE_DIR}/src/core/*.cpp)
add_library(lihir_core STATIC ${core_sources})
target_include_directories(lihir_core PUBLIC ${PROJECT_SOURCE_DIR}/src)

# MODULE LIBRARIES

# A module without sources yet gets no library, so that a half-written tree still builds.
set(module_libraries lihir_core)
foreach(module antenna vias fill ca)
  file(GLOB module_sources CONFIGURE_DEPENDS ${PROJECT_SOURCE_DIR}/src/${module}/*.cpp)
  if(NOT module_sources)
    continue()
  endif()
  add_library(lihir_${module} STATIC ${module_sources})
  target_link_libraries(lihir_${module} PUBLIC lihir_core)
  list(APPEND module_libraries lihir_${module})
  if(EXISTS ${PROJECT_SOURCE_DIR}/src/${module}/command.cpp)
    string(TOUPPER ${module} module_upper)
    list(APPEND engine_definitions LIHIR_WITH_${module_upper})
  endif()
endforeach()

if(TARGET lihir_vias)
  list(APPEND CMAKE_PREFIX_PATH /opt/or-tools)
  find_package(ortools CONFIG REQUIRED)
  target_link_libraries(lihir_vias PUBLIC ortools::ortools)
endif()
if(TARGET lihir_vias AND TARGET lihir_ca)
  target_link_libraries(lihir_vias PUBLIC lihir_ca)
endif()

# The fill planner's charges by pair of layers come from the measured table, written into the build folder.
if(TARGET lihir_fill)
  set(coupling_pairs ${CMAKE_BINARY_DIR}/generated/fill/coupling_pairs.inc)
  add_custom_command(OUTPUT ${coupling_pairs}
    COMMAND ${CMAKE_COMMAND} -DTABLE=${PROJECT_SOURCE_DIR}/scripts/fill_coupling.tsv -DOUT=${coupling_pairs}
            -P ${PROJECT_SOURCE_DIR}/src/fill/coupling_pairs.cmake
    DEPENDS ${PROJECT_SOURCE_DIR}/scripts/fill_coupling.tsv ${PROJECT_SOURCE_DIR}/src/fill/coupling_pairs.cmake
    COMMENT "Fill charges by pair of layers from scripts/fill_coupling.tsv")
  target_sources(lihir_fill PRIVATE ${coupling_pairs})
  target_include_directories(lihir_fill PRIVATE ${CMAKE_BINARY_DIR}/generated)
endif()

# ENGINE

add_executable(lihir-engine ${PROJECT_SOURCE_DIR}/src/main.cpp)
target_compile_definitions(lihir-engine PRIVATE ${engine_definitions})
list(REVERSE module_libraries)
target_link_libraries(lihir-engine PRIVATE ${module_libraries})

# UNIT TESTS

file(GLOB unit_tests CONFIGURE_DEPENDS ${PROJECT_SOURCE_DIR}/tests/unit/*.cpp)
foreach(test_source ${unit_tests})
  get_filename_component(test_name ${test_source} NAME_WE)
  add_executable(unit_${test_name} ${test_source})
  target_link_libraries(unit_${test_name} PRIVATE ${module_libraries})
  target_compile_definitions(unit_${test_name} PRIVATE LIHIR_SOURCE_DIR="${PROJECT_SOURCE_DIR}")
  add_test(NAME ${test_name} COMMAND unit_${test_name} WORKING_DIRECTORY ${PROJECT_SOURCE_DIR})
endforeach()

# SAMPLER

file(GLOB sampler_sources CONFIGURE_DEPENDS ${PROJECT_SOURCE_DIR}/tools/sampler/*.cpp)
if(sampler_sources)
  add_executable(lihir-sampler ${sampler_sources})
endif()

# CASE RUNNERS AND INTEGRATION TESTS

add_test(NAME ca_cases COMMAND lihir-engine ca --case ${PROJECT_SOURCE_DIR}/tests/cases/ca_clip/case.txt
  ${PROJECT_SOURCE_DIR}/tests/cases/ca_fill/case.txt ${PROJECT_SOURCE_DIR}/tests/cases/ca_fill_apart/case.txt
  ${PROJECT_SOURCE_DIR}/tests/cases/ca_lshape/case.txt ${PROJECT_SOURCE_DIR}/tests/cases/ca_parallel/case.txt
  ${PROJECT_SOURCE_DIR}/tests/cases/ca_self_touch/case.txt ${PROJECT_SOURCE_DIR}/tests/cases/ca_three_nets/case.txt
  ${PROJECT_SOURCE_DIR}/tests/cases/ca_via_open/case.txt)
add_test(NAME antenna_cases COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/antenna_common/run_cases.tcl
  $<TARGET_FILE:lihir-engine> ${CMAKE_BINARY_DIR}/cases/antenna)
add_test(NAME vias_cases COMMAND bash ${PROJECT_SOURCE_DIR}/tests/cases/vias_runner/run_cases.sh
  $<TARGET_FILE:lihir-engine>)
add_test(NAME fill_cases COMMAND python3 ${PROJECT_SOURCE_DIR}/tests/cases/fill_common/run_cases.py
  $<TARGET_FILE:lihir-engine> ${CMAKE_BINARY_DIR}/cases/fill)
add_test(NAME timing_cases COMMAND tclsh ${PROJECT_SOURCE_DIR}/tests/cases/timing_common/run_cases.tcl
  $<TARGET_FILE:lihir-engine> ${CMAKE_BINARY_DIR}/cases/timing)
if(TARGET lihir-sampler AND EXISTS ${PROJECT_SOURCE_DIR}/tests/cases/sampler_common/run_cases.sh)
  add_test(NAME sampler_cases COMMAND bash ${PROJECT_SOURCE_DIR}/tests/cases/sampler_common/run_cases.sh
    $<TARGET_FILE:lihir-sampler>)
endif()
set_tests_properties(antenna_cases vias_cases fill_cases timing_cases PROPERTIES TIMEOUT 600)
# The build's table of fill charges refuses a pair whose figure is no number
add_test(NAME fill_pairs_bad COMMAND ${CMAKE_COMMAND} -DTABLE=${PROJECT_SOURCE_DIR}/tests/cases/fill_pairs_bad/fill_coupling.tsv
  -DOUT=${CMAKE_BINARY_DIR}/cases/fill_pairs_bad.inc -P ${PROJECT_SOURCE_DIR}/src/fill/coupling_pairs.cmake)
set_tests_properties(fill_pairs_bad PROPERTIES PASS_REGULAR_EXPRESSION "'x0.0319' or reach")

if(EXISTS ${PROJECT_SOURCE_DIR}/tests/integration/CMakeLists.txt)
  add_subdirectory(tests/integration)
endif()

# FROZEN TEST BLOCK
add_test(NAME frozen_blocks COMMAND sh ${PROJECT_SOURCE_DIR}/tests/frozen/check.sh)

# TEST BLOCKS BY NAME
add_test(NAME block_names COMMAND sh ${PROJECT_SOURCE_DIR}/tests/blocks/names.sh)
