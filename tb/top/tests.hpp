// Directed top-level tests
#pragma once

#include <vector>

#include "fixture.hpp"

namespace tb {

struct TestCase {
    const char* name;
    const char* summary;
    const char* plusargs;
    void (*setup)(Settings& settings);
    void (*body)(Fixture& fixture);
};

const std::vector<TestCase>& test_cases();

// Table-driven trip source cases
void add_trip_cases(std::vector<TestCase>& cases);

// Capture and fit through the observation link
void add_capture_cases(std::vector<TestCase>& cases);

// Outputs, banks and event log from a random start state
void add_start_cases(std::vector<TestCase>& cases);

}  // namespace tb
