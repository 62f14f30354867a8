// Testbench entry
#include "entry.hpp"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <string>

#include "fixture.hpp"

namespace tb {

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

int run_entry(int argc, char** argv, const std::vector<TestCase>& cases)
{
    // List or pick the case
    std::string test = argument(argc, argv, "+test=");
    if (test.empty() || test == "list") {
        int width = 22;
        for (const TestCase& entry : cases)
            width = std::max(width, int(std::strlen(entry.name)));
        std::printf("tests (select with +test=NAME):\n");
        for (const TestCase& entry : cases)
            std::printf("  %-*s %s\n", width, entry.name, entry.summary);
        return test.empty() ? 2 : 0;
    }
    const TestCase* chosen = nullptr;
    for (const TestCase& entry : cases)
        if (test == entry.name)
            chosen = &entry;
    if (!chosen) {
        std::printf("unknown test %s\n0 passed, 1 failed\n", test.c_str());
        return 1;
    }

    // Shorten the PLL lock time unless the command line sets it, and add the
    // case's own plusargs after those of the command line, which win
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

    // Take the case settings after the seed and before the clock plusargs,
    // so that the command line overrides the case
    Settings settings;
    std::string seed = argument(argc, argv, "+seed=");
    if (!seed.empty())
        settings.seed = std::stoull(seed);
    if (chosen->setup)
        chosen->setup(settings);
    std::string wander = argument(argc, argv, "+wander_ps=");
    if (!wander.empty())
        settings.wander_ps = std::stod(wander);
    std::string start = argument(argc, argv, "+baseband_start_ps=");
    if (!start.empty())
        settings.baseband_start = std::stoull(start);
    std::string period = argument(argc, argv, "+wander_period_us=");
    if (!period.empty())
        settings.wander_period_ps = std::stod(period) * 1e6;

    // Run it
    std::printf("%s: seed %llu, bb_clk wander %.0f ps over %.0f us, first bb_clk edge at %llu ps\n", test.c_str(),
                (unsigned long long)settings.seed, settings.wander_ps, settings.wander_period_ps / 1e6,
                (unsigned long long)settings.baseband_start);
    Fixture fixture(int(args.size()), args.data(), settings);
    fixture.name = test;
    chosen->body(fixture);
    int status = fixture.finish();
    fixture.bench.finish(argument(argc, argv, "+coverage="));
    return status;
}

}  // namespace tb
