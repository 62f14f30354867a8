// Closed loop through the pins
#pragma once

#include <vector>

#include "tests.hpp"

namespace tb {

void add_closed_loop_cases(std::vector<TestCase>& cases);

}  // namespace tb
