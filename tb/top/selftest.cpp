// Harness self-test
#include <cmath>
#include <cstdio>
#include <deque>
#include <vector>

#include "Vtop.h"
#include "bench.hpp"
#include "bias.hpp"
#include "host.hpp"
#include "receiver.hpp"
#include "reference.hpp"
#include "stimulus.hpp"
#include "txc/txc.hpp"

using namespace tb;

namespace {

// The reference path against the model's own TxPath, with corrupted words
// and idle group times, where both must give the same groups
void reference_against_txpath()
{
    txc::TxPath path;
    ModelPath mine;
    for (int b = 0; b < txc::kBranches; ++b) {
        path.banks(b).load(path.banks(b).active(), txc::default_params(b));
        mine.banks(b).load(mine.banks(b).active(), txc::default_params(b));
    }
    path.set_lead(77);
    path.set_hold(300);
    mine.set_lead(77);
    mine.set_hold(300);
    path.set_armed(true);
    mine.set_armed(true);

    txc::TrafficGen traffic(3);
    txc::Random random(9);
    long compared = 0;
    for (int n = 0; n < 60000; ++n) {
        txc::Group group = traffic.next();
        uint16_t control = txc::control_word(group.payload);
        if (random.range(0, 999) == 0)
            control ^= uint16_t(1u << random.range(0, 15));
        bool idle = random.range(0, 1999) == 0;
        txc::TxPath::GroupOut expected = idle ? path.push_idle() : path.push_control(group, control);
        ModelPath::Out got = idle ? mine.push_idle() : mine.push(group, control);
        bool same = expected.valid == got.valid && expected.permit == got.permit &&
                    expected.framing_loss == got.framing_loss;
        for (int c = 0; c < 4; ++c)
            same = same && expected.en[c] == got.en[c];
        for (int b = 0; b < txc::kBranches; ++b)
            same = same && expected.out.s[b] == got.out.s[b];
        if (!tally.check(same, "reference path differs from TxPath at group %d", n))
            return;
        ++compared;
        if (n == 30000) {
            path.set_armed(false);
            mine.set_armed(false);
        }
        if (n == 31000) {
            path.set_armed(true);
            mine.set_armed(true);
        }
    }
    tally.note("reference path equals TxPath on %ld groups", compared);
}

// Baseband driver into the converter receiver through the loopback
void link_loopback(Bench& bench, Baseband& baseband, Receiver& receiver)
{
    std::deque<Baseband::Sent> sent;
    long matched = 0;
    baseband.on_sent = [&](const Baseband::Sent& group) { sent.push_back(group); };
    receiver.on_group.push_back([&](const Receiver::Group& group) {
        while (!sent.empty() && sent.front().time + 3 < group.time)
            sent.pop_front();
        if (sent.empty() || std::llabs(int64_t(sent.front().time) - int64_t(group.time)) > 3) {
            tally.fail("received group at %.3f ns has no sent group at the same time", group.time / 1000.0);
            return;
        }
        const Baseband::Sent& expected = sent.front();
        bool same = group.control == expected.control;
        for (int b = 0; b < txc::kBranches; ++b)
            same = same && group.group.s[b] == expected.group.s[b];
        for (int c = 0; c < 4; ++c)
            same = same && std::llabs(int64_t(group.cycle_time[c]) - int64_t(expected.cycle_time[c])) <= 3;
        tally.check(same && group.on_rising,
                    "group %lu came back different: control 0x%04x for 0x%04x, first cycle at %+ld ps, %s edge",
                    (unsigned long)expected.index, group.control, expected.control,
                    long(int64_t(group.cycle_time[0]) - int64_t(expected.cycle_time[0])),
                    group.on_rising ? "rising" : "falling");
        ++matched;
        sent.pop_front();
    });

    txc::TrafficGen traffic(5);
    baseband.set_wander(250, 37e6);
    baseband.train(64);
    baseband.set_source([&] { return traffic.next(); });
    baseband.start(2 * kNs);
    bench.run_until(150 * kUs);
    baseband.set_source(nullptr);
    baseband.on_sent = nullptr;
    receiver.on_group.clear();
    baseband.stop();
    tally.check(matched > 4000, "only %ld groups came back through the loopback", matched);
    tally.note("%ld groups came back bit for bit through the loopback", matched);
}

// The host port master against a slave that follows the interface guide
void host_loopback(Bench& bench, SpiHost& host)
{
    for (int phase : {200, 20000, 39800}) {
        host.set_phase(phase);
        for (uint16_t address = 0; address < 4; ++address) {
            uint32_t value = 0xA5000000u ^ uint32_t(phase) << 8 ^ address;
            SpiHost::Result wrote = host.write(address, value);
            tally.check(wrote.status == 0x80 && !wrote.stray_miso, "write 0x%x, phase %d ps: status 0x%02x",
                        address, phase, wrote.status);
            SpiHost::Result read = host.read(address);
            tally.check(read.status == 0x80 && read.data == value && !read.stray_miso,
                        "read 0x%x, phase %d ps: 0x%08x status 0x%02x, expected 0x%08x", address, phase, read.data,
                        read.status, value);
        }
        SpiHost::Result missing = host.read(0x0123);
        tally.check(missing.status == 0x83 && missing.data == 0, "read of a missing register gave 0x%02x",
                    missing.status);
    }
    tally.note("host port frames checked at three sampling phases");
    (void)bench;
}

// Gate-bias DAC frames through the loopback, SCLK idle high, SDI changing
// on the rising edge of SCLK and taken on the falling one. Two frames off the
// layout, a wrong command and a short frame, must be counted and not decoded.
void bias_decoder(Bench& bench, ClockSource& obs)
{
    obs.stop();
    bench.pins().obs_data = 1;
    bench.run_for(100 * kNs);
    BiasFormat format;
    BiasSequence sequence;
    sequence.enabled = false;
    BiasDac dac(bench, format, sequence);

    const uint64_t period = 80 * kNs;
    uint64_t t = bench.now() + 100 * kNs;
    std::vector<uint64_t> ends;
    for (int frame = 0; frame < txc::kBranches + 2; ++frame) {
        int channel = frame % txc::kBranches;
        uint32_t command = frame == txc::kBranches ? 0x2 : format.command;
        int bits = frame == txc::kBranches + 1 ? format.bits - 8 : format.bits;
        uint32_t word = command << format.command_lsb | uint32_t(channel) << format.address_lsb |
                        uint32_t(0x123 + 0x111 * channel) << format.code_lsb;
        auto level = [word, bits](int k) { return k < bits ? int((word >> (bits - 1 - k)) & 1) : 0; };

        // Select with SCLK high and the first bit on SDI
        int first = level(0);
        bench.at(t, [&bench, first] {
            bench.pins().obs_clk = 1;
            bench.pins().obs_data = uint8_t(1 | first << 1);
        });
        for (int k = 0; k < bits; ++k) {
            uint64_t fall = t + 40 * kNs + uint64_t(k) * period;
            int now = level(k);
            int next = level(k + 1);
            bench.at(fall, [&bench, now] { bench.pins().obs_data = uint8_t(now << 1); });
            bench.at(fall + period / 2, [&bench, next] { bench.pins().obs_data = uint8_t(1 | next << 1); });
        }
        t += 40 * kNs + uint64_t(bits) * period + 40 * kNs;
        bench.at(t, [&bench] { bench.pins().obs_clk = 0; });
        if (frame < txc::kBranches)
            ends.push_back(t);
        t += 200 * kNs;
    }
    bench.run_until(t + 1 * kUs);

    tally.check(dac.frames().size() == ends.size(), "%zu bias frames decoded of %zu sent", dac.frames().size(),
                ends.size());
    tally.check(dac.odd_frames() == 2, "%ld bias frames off the layout, 2 sent", dac.odd_frames());
    for (size_t n = 0; n < dac.frames().size() && n < ends.size(); ++n) {
        const BiasDac::Frame& frame = dac.frames()[n];
        tally.check(frame.channel == int(n) && frame.code == uint32_t(0x123 + 0x111 * n) && frame.end == ends[n],
                    "bias frame %zu decoded as channel %d code 0x%04x at %.3f ns", n, frame.channel, frame.code,
                    frame.end / 1000.0);
    }
    tally.note("%zu gate-bias DAC frames decoded with their channel, code and time, %ld off the layout counted",
               dac.frames().size(), dac.odd_frames());
}

}  // namespace

int main(int argc, char** argv)
{
    std::printf("selftest: reference path against TxPath\n");
    reference_against_txpath();

    Bench bench(argc, argv);
    ClockSource obs(bench, [&](int level) { bench.pins().obs_clk = level; }, kObsClockPs);
    ClockSource osc(bench, [&](int level) { bench.pins().osc_25m = level; }, kOscPs, -60);
    Baseband baseband(bench);
    Receiver receiver(bench);
    SpiHost host(bench, osc);
    obs.start(1 * kNs);
    osc.start(3 * kNs);

    std::printf("selftest: baseband driver into the converter receiver\n");
    link_loopback(bench, baseband, receiver);
    std::printf("selftest: host port against a slave model\n");
    host_loopback(bench, host);
    std::printf("selftest: gate-bias DAC decoder\n");
    bias_decoder(bench, obs);

    bench.finish("");
    std::printf("%ld passed, %ld failed\n", tally.passed(), tally.failed());
    return tally.failed() == 0 ? 0 : 1;
}
