// Testbench entry
#pragma once

#include <vector>

#include "tests.hpp"

namespace tb {

// Run the case that +test= names, or print the list for +test=list
int run_entry(int argc, char** argv, const std::vector<TestCase>& cases);

}  // namespace tb
