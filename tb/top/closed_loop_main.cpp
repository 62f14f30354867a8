// Closed-loop testbench entry
#include <vector>

#include "closed_loop.hpp"
#include "entry.hpp"

int main(int argc, char** argv)
{
    std::vector<tb::TestCase> cases;
    tb::add_closed_loop_cases(cases);
    return tb::run_entry(argc, argv, cases);
}
