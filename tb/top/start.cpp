// Random start-state cases
#include "Vtop.h"
#include "tests.hpp"
#include "verilated.h"

namespace tb {

namespace {

constexpr uint16_t kEventFill = kHk | 0x050;
constexpr uint16_t kEventLow = kHk | 0x051;
constexpr uint16_t kEventHigh = kHk | 0x052;
constexpr uint16_t kEventPop = kHk | 0x053;
constexpr uint16_t kIrqCause = kHk | 0x060;

// A level that must hold on every evaluation over a span, reported once
// with the first and last moment it failed
class LevelCheck {
public:
    explicit LevelCheck(const char* what) : what_(what) {}

    void sample(Bench& bench, bool ok, uint64_t value)
    {
        if (!active_ || ok)
            return;
        if (misses_ == 0) {
            first_ = bench.now();
            first_value_ = value;
        }
        last_ = bench.now();
        ++misses_;
    }

    void start(Bench& bench)
    {
        active_ = true;
        from_ = bench.now();
    }

    void stop(Bench& bench)
    {
        if (!active_)
            return;
        active_ = false;
        tally.check(misses_ == 0, "%s: failed on %lu evaluations from %.3f to %.3f ns, first value 0x%lx", what_,
                    (unsigned long)misses_, first_ / 1000.0, last_ / 1000.0, (unsigned long)first_value_);
        if (misses_ == 0)
            tally.note("%s: held from %.3f to %.3f ns", what_, from_ / 1000.0, bench.now() / 1000.0);
    }

private:
    const char* what_;
    bool active_ = false;
    uint64_t from_ = 0;
    uint64_t first_ = 0;
    uint64_t last_ = 0;
    uint64_t first_value_ = 0;
    uint64_t misses_ = 0;
};

// Watch the outputs from time 0 and from the end of the power-on reset,
// which is the release of the clk_hk reset synchronizer. Every other domain
// is held in reset by it, and the trip latch is set from then on.
class StartWatch {
public:
    explicit StartWatch(Fixture& top)
        : top_(top),
          sync_high_("bias_sync_n high from time 0"),
          bias_idle_("bias port at its idle levels (sclk 1, sdi 0, sync_n 1)"),
          enables_low_("pa_en 0 after the power-on reset"),
          converter_zero_("conv_data and conv_frame 0 without clk_conv")
    {
        Vtop& pins = top.bench.pins();
        tally.check(Verilated::threadContextp()->randReset() == 2,
                    "random start not in force (+verilator+rand+reset is %d, expected 2)",
                    Verilated::threadContextp()->randReset());
        tally.note("random start, +verilator+seed+%d", Verilated::threadContextp()->randSeed());

        top.bench.on_eval([this, &pins] {
            Bench& bench = top_.bench;
            if (!reset_ended_ && reset_stage_ && (reset_stage_->get() & 2) == 0) {
                reset_ended_ = true;
                tally.note("power-on reset ends (clk_hk reset released)");
                bias_idle_.start(bench);
                enables_low_.start(bench);
                if (watch_converter_)
                    converter_zero_.start(bench);
            }
            sync_high_.sample(bench, pins.bias_sync_n == 1, pins.bias_sync_n);
            bias_idle_.sample(bench, pins.bias_sclk == 1 && pins.bias_sdi == 0 && pins.bias_sync_n == 1,
                              uint64_t(pins.bias_sclk) << 2 | uint64_t(pins.bias_sdi) << 1 | pins.bias_sync_n);
            enables_low_.sample(bench, pins.pa_en == 0, pins.pa_en);
            converter_zero_.sample(bench, pins.conv_data == 0 && pins.conv_frame == 0,
                                   uint64_t(pins.conv_frame) << 16 | pins.conv_data);
        });
        reset_stage_ = &top.bench.probe("txcomp_top.clock_tree.reset_hk.stage");
        tally.check(reset_stage_->found(), "the clk_hk reset synchronizer is not visible in this build");

        // Drive the input pins low, which the random start leaves drawn as
        // well, then evaluate once at time 0 before any clock edge
        pins.bb_clk = 0;
        pins.bb_data = 0;
        pins.bb_frame = 0;
        pins.obs_clk = 0;
        pins.obs_data = 0;
        pins.osc_25m = 0;
        sync_high_.start(top.bench);
        top.bench.at(0, [] {});
        top.bench.run_until(0);
        tally.note("start state: pa_en 0x%02x, conv_data 0x%04x, bias port %d%d%d, host_irq_n %d", pins.pa_en,
                   pins.conv_data, pins.bias_sclk, pins.bias_sdi, pins.bias_sync_n, pins.host_irq_n);
    }

    // The converter lanes are checked only in a case whose clk_conv never runs
    void watch_converter() { watch_converter_ = true; }

    // End the checks before the host arms, which sends the bias on codes
    // and lets the enables rise
    void stop()
    {
        tally.check(reset_ended_, "the power-on reset never ended");
        sync_high_.stop(top_.bench);
        bias_idle_.stop(top_.bench);
        enables_low_.stop(top_.bench);
        converter_zero_.stop(top_.bench);
    }

private:
    Fixture& top_;
    Probe* reset_stage_ = nullptr;
    bool reset_ended_ = false;
    bool watch_converter_ = false;
    LevelCheck sync_high_;
    LevelCheck bias_idle_;
    LevelCheck enables_low_;
    LevelCheck converter_zero_;
};

// Bank states at the first read, then an ordinary bring-up whose converter
// samples must equal the reference, so no word that the host never wrote
// can be active
void start_banks(Fixture& top)
{
    StartWatch watch(top);
    top.obs.start(1 * kNs);
    top.osc.start(3 * kNs);
    top.baseband.start(top.settings.baseband_start);
    top.bench.run_until(4 * kUs);

    // Read every BANK before any host write
    for (int b = 0; b < txc::kBranches; ++b) {
        uint32_t bank = top.read(uint16_t(reg::kBank + b), "bank state at the first read");
        tally.check(bank == 0, "branch %d: BANK reads 0x%x at the first read, expected 0 (A active, B writable)", b,
                    bank);
    }

    // Finish the power-up as the other cases do
    top.write(reg::kCoolDown, 0, "cool-down off");
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.load_params();
    top.set_up_bias();
    watch.stop();

    top.arm("power-up");
    top.start_traffic();
    top.wait_running();
    top.run_groups(1500);
}

// obs_clk never starts, so clk_conv never runs and only the asynchronous
// clear can hold the enables and data
void start_no_conv_clock(Fixture& top)
{
    StartWatch watch(top);
    watch.watch_converter();
    top.osc.start(3 * kNs);
    top.baseband.start(top.settings.baseband_start);
    top.bench.run_until(4 * kUs);
    top.expect_read(reg::kHkIdentity, 0x686B0001, "hk identity");
    top.bench.run_until(40 * kUs);
    watch.stop();
}

// Training whose control words never show the sync pattern, so the link
// never locks, and idle observation lanes, so no capture starts. The log
// then holds the power-up trip entries and the release of each domain reset
// whose clock started, and nothing else.
void start_event_log(Fixture& top)
{
    StartWatch watch(top);

    // Clear the first sync bit of every control word in the run
    for (uint64_t index = 0; index < 12000; ++index)
        top.baseband.corrupt(index, 0x8000);

    top.obs.start(1 * kNs);
    top.osc.start(3 * kNs);
    top.baseband.start(top.settings.baseband_start);
    top.bench.run_until(30 * kUs);
    top.expect_read(reg::kLinkStatus, 0, "no frame or link lock", 0x3);

    // Empty the log
    uint32_t fill = top.read(kEventFill, "event log fill");
    tally.note("event log holds %u entries", fill);
    int domains_released = 0;
    for (int entry = 0; entry < 16; ++entry) {
        uint32_t low = top.read(kEventLow, "entry, low half");
        uint32_t high = top.read(kEventHigh, "entry, high half");
        if (low == 0 && high == 0)
            break;
        top.write(kEventPop, 1, "pop the entry");
        unsigned source = high >> 28;
        unsigned code = (high >> 24) & 0xF;
        unsigned argument = (high >> 8) & 0xFFFF;
        unsigned long cycle = (unsigned long)(high & 0xFF) << 32 | low;
        tally.note("entry %d: source %u, code %u, argument 0x%04x, clk_hk cycle %lu", entry, source, code, argument,
                   cycle);
        if (entry == 0) {
            tally.check(source == 1 && code == 0 && (argument & cause::kHkReset),
                        "the first entry is not the power-up trip entry with cause bit 10");
        } else if (source == 1 && code == 0) {
            tally.note("entry %d: trip causes of the sources live at power-up", entry);
        } else if (source == 6 && argument == 0 && code < 4 && !(domains_released & (1 << code))) {
            domains_released |= 1 << code;
        } else {
            tally.fail("entry %d (source %u, code %u, argument 0x%04x at clk_hk cycle %lu) records an event that "
                       "did not happen",
                       entry, source, code, argument, cycle);
        }
    }
    tally.check(fill >= 1, "the event log is empty after power-up");

    // Bit 2 is set by the power-up causes themselves, and bit 0 follows the fill
    uint32_t irq = top.read(kIrqCause, "interrupt causes");
    tally.check((irq & 0x7B) == 0, "IRQ_CAUSE reads 0x%02x with the log emptied, expected 0 in [6:3], [1] and [0]",
                irq);
    watch.stop();
}

}  // namespace

#define START(name, seed, summary, body)                                                     \
    cases.push_back({"start_" name "_" #seed, summary ", random start " #seed,                 \
                     "+verilator+rand+reset+2 +verilator+seed+" #seed, nullptr, body})

// Seeds taken from a sweep so that each defect of the start state shows in
// at least one of them
void add_start_cases(std::vector<TestCase>& cases)
{
    START("banks", 4, "bank states and active words", start_banks);
    START("banks", 22, "bank states and active words", start_banks);
    START("banks", 38, "bank states and active words", start_banks);
    START("no_conv_clock", 2, "enables and converter lanes without clk_conv", start_no_conv_clock);
    START("no_conv_clock", 4, "enables and converter lanes without clk_conv", start_no_conv_clock);
    START("no_conv_clock", 7, "enables and converter lanes without clk_conv", start_no_conv_clock);
    START("event_log", 4, "event log and interrupt causes after power-up", start_event_log);
    START("event_log", 6, "event log and interrupt causes after power-up", start_event_log);
    START("event_log", 8, "event log and interrupt causes after power-up", start_event_log);
}

#undef START

}  // namespace tb
