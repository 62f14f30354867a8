// Directed capture and fit cases entry
#include <vector>

#include "capture.hpp"
#include "entry.hpp"

int main(int argc, char** argv)
{
    std::vector<tb::TestCase> cases;
    tb::capture::add_directed_cases(cases);
    return tb::run_entry(argc, argv, cases);
}
