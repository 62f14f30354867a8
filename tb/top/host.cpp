// Host SPI master
#include "host.hpp"

#include <algorithm>
#include <memory>
#include <vector>

#include "Vtop.h"

namespace tb {

namespace {
constexpr uint64_t kPeriod = 160 * kNs;
constexpr uint64_t kHigh = 80 * kNs;
constexpr uint64_t kSelectToClock = 80 * kNs;
constexpr uint64_t kDeselect = 160 * kNs;
// MISO is taken this long before the host's rising edge, which leaves the
// interface guide's 35 ns setup margin for board delay and host setup.
constexpr uint64_t kSampleAhead = 35 * kNs;
}  // namespace

SpiHost::SpiHost(Bench& bench, const ClockSource& oscillator) : bench_(bench), oscillator_(oscillator) {}

uint64_t SpiHost::rise_after(uint64_t time) const
{
    return oscillator_.next_rise(time - phase_) + phase_;
}

SpiHost::Result SpiHost::plan(bool read, uint64_t select) const
{
    Result result;
    select = std::max(select, ready_);
    uint64_t rise = rise_after(select + kSelectToClock);
    for (int k = 1; k < 64; ++k) {
        if (k == (read ? 16 : 48))
            result.issue = rise;
        rise = rise_after(rise + kPeriod);
    }
    result.start = select;
    result.end = rise + 2 * kHigh;
    return result;
}

void SpiHost::start(bool read, uint16_t address, uint32_t data, std::function<void(const Result&)> done)
{
    busy_ = true;
    ++frames_;

    // Frame bits, first bit in element 0
    std::vector<int> mosi(64, 0);
    mosi[0] = read ? 1 : 0;
    for (int b = 0; b < 15; ++b)
        mosi[1 + b] = (address >> (14 - b)) & 1;
    if (!read)
        for (int b = 0; b < 32; ++b)
            mosi[16 + b] = (data >> (31 - b)) & 1;

    // Edge times, each rise just after a clk_hk edge
    uint64_t select = std::max(std::max(bench_.now(), ready_), start_at_);
    start_at_ = 0;
    std::vector<uint64_t> rise(64);
    rise[0] = rise_after(select + kSelectToClock);
    for (int k = 1; k < 64; ++k)
        rise[k] = rise_after(rise[k - 1] + kPeriod);
    uint64_t deselect = rise[63] + 2 * kHigh;

    auto result = std::make_shared<Result>();
    auto sampled = std::make_shared<std::vector<int>>(64, 0);
    result->start = select;
    result->issue = rise[read ? 15 : 47];
    result->end = deselect;
    planned_ = *result;
    for (auto& listener : frame_started)
        listener(Frame{read, address, data, planned_});

    bench_.at(select, [this, mosi] {
        bench_.pins().host_cs_n = 0;
        bench_.pins().host_mosi = mosi[0];
    });
    for (int k = 0; k < 64; ++k) {
        bench_.at(rise[k] - kSampleAhead, [this, sampled, k] { (*sampled)[k] = bench_.pins().host_miso; });
        bench_.at(rise[k], [this] { bench_.pins().host_sclk = 1; });
        int next = k < 63 ? mosi[k + 1] : 0;
        bench_.at(rise[k] + kHigh, [this, next] {
            bench_.pins().host_sclk = 0;
            bench_.pins().host_mosi = next;
        });
    }

    // Decode at the end of the frame
    bench_.at(deselect, [this, read, address, data, result, sampled, done] {
        bench_.pins().host_cs_n = 1;
        const std::vector<int>& bits = *sampled;
        int data_first = read ? 24 : 64;
        for (int k = 0; k < 56; ++k) {
            if (k >= data_first && k < data_first + 32)
                result->data = result->data << 1 | uint32_t(bits[k]);
            else if (bits[k])
                result->stray_miso = true;
        }
        for (int k = 56; k < 64; ++k)
            result->status = uint8_t(result->status << 1 | bits[k]);
        result_ = *result;
        ready_ = bench_.now() + kDeselect;
        busy_ = false;
        for (auto& listener : frame_ended)
            listener(Frame{read, address, data, result_});
        if (done)
            done(result_);
    });
    bench_.at(deselect + kDeselect / 2, [this] {
        tally.check(!bench_.pins().host_miso, "host_miso is high while host_cs_n is high");
    });
}

SpiHost::Result SpiHost::read(uint16_t address)
{
    while (busy_)
        bench_.wait_for([this] { return !busy_; }, 100 * kUs);
    start(true, address, 0);
    bench_.wait_for([this] { return !busy_; }, 100 * kUs);
    return result_;
}

SpiHost::Result SpiHost::write(uint16_t address, uint32_t data)
{
    while (busy_)
        bench_.wait_for([this] { return !busy_; }, 100 * kUs);
    start(false, address, data);
    bench_.wait_for([this] { return !busy_; }, 100 * kUs);
    return result_;
}

}  // namespace tb
