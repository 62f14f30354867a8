// Top-level testbench entry
#include "entry.hpp"
#include "tests.hpp"

int main(int argc, char** argv)
{
    return tb::run_entry(argc, argv, tb::test_cases());
}
