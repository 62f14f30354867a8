// Capture and fit through the pins
#include <cmath>
#include <cstdio>

#include "Vtop.h"
#include "tests.hpp"

namespace tb {

namespace {

// Study figures for the amplifiers and the engine target
constexpr double kTargetGain = 0.85;
constexpr uint32_t kTargetGainField = 64173;    // 0.85 x 0.072 with 20 fraction bits

constexpr int kCaptureBranch = 2;
constexpr uint32_t kOutOfRange = 4;

uint32_t poll(Fixture& top, uint16_t address, uint32_t mask, uint32_t want, uint64_t timeout, const char* what)
{
    uint64_t deadline = top.bench.now() + timeout;
    uint32_t value = 0;
    while (true) {
        value = top.read(address, what);
        if ((value & mask) == want || top.bench.now() >= deadline)
            break;
        top.bench.run_for(10 * kUs);
    }
    tally.check((value & mask) == want, "%s: 0x%04x reads 0x%08x after %lu us, waited for 0x%x in 0x%x", what,
                address, value, (unsigned long)(timeout / kUs), want, mask);
    return value;
}

// Converter control word requests, which the scoreboard must know
void converter_control(Fixture& top, uint32_t value, int branch)
{
    top.host.start(false, reg::kConvControl, value);
    uint64_t issue = top.host.planned().issue;
    top.board.set_converter_control((value >> 4) & 1, (value >> 3) & 1, branch, issue, issue + 500 * kNs);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "converter control write gave 0x%02x", top.host.last().status);
}

// One capture of branch 2 on the observation link, and the fit of it. The
// engine limits refuse every result, so no bank is written behind the
// reference and the fit must end as out of range.
void capture_fit(Fixture& top)
{
    top.obs_board.attach(top.settings.traffic.amplitude_rms, kTargetGain);
    top.power_up();
    top.arm("power-up");
    top.start_traffic();
    top.wait_running();
    top.run_groups(200);

    // Cold-start weights for the captured branch, so that the fit in use
    // passes the residual check
    txc::Complex c0 = top.obs_board.cold_start(kCaptureBranch, kTargetGainField);
    txc::BranchParams params = txc::default_params(kCaptureBranch);
    for (int k = 0; k < txc::kWeights; ++k)
        params.wi[k] = params.wq[k] = 0;
    params.wi[0] = int32_t(std::lround(c0.real() * 65536.0));
    params.wq[0] = int32_t(std::lround(c0.imag() * 65536.0));
    uint32_t words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(params, words);
    for (int w = 0; w < txc::ParamBanks::kWords; ++w)
        if (words[w] != 0)
            top.backdoor_write(kCaptureBranch, w, words[w]);
    top.backdoor_commit(kCaptureBranch);
    tally.note("cold-start pre-gain %.4f%+.4fj on branch %d", c0.real(), c0.imag(), kCaptureBranch);

    // Train the observation receiver on the training sample
    tally.note("observation link: training request and retrain");
    converter_control(top, 0x08, 0);
    top.write(reg::kObsControl, 1, "observation retrain");
    uint32_t status = poll(top, reg::kObsStatus, 0x7, 3, 600 * kUs, "observation receiver in training");
    tally.note("observation receiver trained, status 0x%08x", status);
    converter_control(top, 0x00, 0);
    top.bench.run_for(2 * kUs);
    status = poll(top, reg::kObsStatus, 0xF, 0xC, 50 * kUs, "observation receiver locked");
    tally.note("observation link locked, status 0x%08x, eyes 0x%08x 0x%08x", status,
               top.read(kObs | 0x020, "lane 0 eye"), top.read(kObs | 0x021, "lane 1 eye"));

    // Engine target, and limits that no fit can meet
    top.write(kLms | 0x001, kTargetGainField, "target gain");
    top.write(kLms | 0x00B, 1, "w[0] limit");
    top.write(kLms | 0x00C, 1, "w[1] to w[9] limit");

    // One-entry schedule on one branch, which moves the observation select
    uint64_t underruns = top.obs_board.underruns();
    top.write(reg::kCaptureBranches, 1u << kCaptureBranch, "capture branch");
    top.expect_read(reg::kCaptureOffsets, 1, "one offset in the table");
    tally.note("capture schedule started on branch %d", kCaptureBranch);
    top.host.start(false, reg::kCaptureControl, 1);
    uint64_t issue = top.host.planned().issue;
    top.board.set_converter_control(false, false, kCaptureBranch, issue, issue + 3 * kUs);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "capture start gave 0x%02x", top.host.last().status);
    poll(top, reg::kCaptureStatus, 1u << 8, 1u << 8, 50 * kUs, "observation select acknowledged");
    tally.check(top.obs_board.branch() == kCaptureBranch, "the converter board observes branch %d, not %d",
                top.obs_board.branch(), kCaptureBranch);

    // A capture fills, and the engine ends its fit
    uint32_t counts = poll(top, reg::kCaptureCounts, 0xFFFF0000, 1u << 16, 600 * kUs, "capture filled");
    tally.note("capture filled, counts 0x%08x, status 0x%08x", counts, top.read(reg::kCaptureStatus, "capture"));
    tally.check(top.obs_board.underruns() == underruns, "%lu observation slots without a converter group in the capture",
                (unsigned long)(top.obs_board.underruns() - underruns));
    uint32_t fits = poll(top, reg::kFits, 0xFFFF, 1, 2000 * kUs, "fit ended");
    uint32_t engine = top.read(reg::kEngineStatus, "engine status");
    uint32_t fit = top.read(uint16_t(reg::kFitStatus + 0x10 * kCaptureBranch), "fit status of the branch");
    uint32_t cycles = top.read(kLms | 0x00F, "fit cycles");
    tally.note("fit ended: %u fits, engine status 0x%08x, branch status %u, %u clk_lms cycles", fits, engine, fit & 7,
               cycles);
    uint16_t results = uint16_t(kLms | (0x100 + 0x10 * kCaptureBranch));
    tally.note("fit of branch %d: position 0x%08x, %u samples used, error 0x%08x%08x, target 0x%08x%08x",
               kCaptureBranch, top.read(uint16_t(results + 1), "fit position"),
               top.read(uint16_t(results + 2), "samples used"), top.read(uint16_t(results + 4), "error high"),
               top.read(uint16_t(results + 3), "error low"), top.read(uint16_t(results + 6), "target high"),
               top.read(uint16_t(results + 5), "target low"));
    tally.check(((engine >> 8) & 7) == uint32_t(kCaptureBranch), "last fit of branch %u", (engine >> 8) & 7);
    tally.check((fit & 7) == kOutOfRange, "fit of branch %d ended with status %u, expected out of range",
                kCaptureBranch, fit & 7);

    // Stop the schedule and look at the interrupt causes
    top.write(reg::kCaptureControl, 2, "stop the schedule");
    uint32_t causes = top.read(kHk | 0x060, "interrupt causes");
    tally.check((causes & 0x30) == 0x30, "interrupt causes 0x%02x lack fit ended and capture filled", causes);
    tally.note("observation board: %lu samples sent, %lu with data, %lu underruns",
               (unsigned long)top.obs_board.samples_sent(), (unsigned long)top.obs_board.nonzero_sent(),
               (unsigned long)top.obs_board.underruns());
    top.run_groups(200);
}

}  // namespace

void add_capture_cases(std::vector<TestCase>& cases)
{
    cases.push_back({"capture_fit", "observation link trained, one capture on branch 2 and its fit", "", nullptr,
                     capture_fit});
}

}  // namespace tb
