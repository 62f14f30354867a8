// Closed-loop testbench entry
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "closed_loop.hpp"
#include "fixture.hpp"

namespace {

std::string argument(int argc, char** argv, const char* key)
{
    size_t length = std::strlen(key);
    for (int n = 1; n < argc; ++n)
        if (std::strncmp(argv[n], key, length) == 0)
            return argv[n] + length;
    return "";
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<tb::TestCase> cases;
    tb::add_closed_loop_cases(cases);

    std::string test = argument(argc, argv, "+test=");
    if (test.empty() || test == "list") {
        std::printf("tests (select with +test=NAME):\n");
        for (const tb::TestCase& entry : cases)
            std::printf("  %-22s %s\n", entry.name, entry.summary);
        return test.empty() ? 2 : 0;
    }
    const tb::TestCase* chosen = nullptr;
    for (const tb::TestCase& entry : cases)
        if (test == entry.name)
            chosen = &entry;
    if (!chosen) {
        std::printf("unknown test %s\n0 passed, 1 failed\n", test.c_str());
        return 1;
    }

    // Add the case's own plusargs after those of the command line, which win
    std::vector<char*> args(argv, argv + argc);
    static char lock_time[] = "+pll_lock_ns=2000";
    if (argument(argc, argv, "+pll_lock_ns=").empty())
        args.push_back(lock_time);
    std::vector<std::string> extra;
    for (const char* p = chosen->plusargs; p && *p;) {
        const char* space = std::strchr(p, ' ');
        extra.emplace_back(p, space ? size_t(space - p) : std::strlen(p));
        p = space ? space + 1 : p + std::strlen(p);
    }
    for (std::string& text : extra)
        args.push_back(&text[0]);

    tb::Settings settings;
    std::string seed = argument(argc, argv, "+seed=");
    if (!seed.empty())
        settings.seed = std::stoull(seed);
    if (chosen->setup)
        chosen->setup(settings);
    std::string wander = argument(argc, argv, "+wander_ps=");
    if (!wander.empty())
        settings.wander_ps = std::stod(wander);

    tb::Fixture fixture(int(args.size()), args.data(), settings);
    fixture.name = test;
    chosen->body(fixture);
    int status = fixture.finish();
    fixture.bench.finish(argument(argc, argv, "+coverage="));
    return status;
}
