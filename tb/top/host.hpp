// Host SPI master
#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "bench.hpp"
#include "stimulus.hpp"

namespace tb {

// Register slices by address[14:12]
enum Slice : uint16_t {
    kHk = 0x0000,
    kBb = 0x1000,
    kConv = 0x2000,
    kObs = 0x3000,
    kLms = 0x4000,
    kCap = 0x5000,
    kProt = 0x6000
};

constexpr uint8_t kDone = 0x80;
constexpr uint8_t kTimeout = 0x81;
constexpr uint8_t kRefused = 0x82;
constexpr uint8_t kNoRegister = 0x83;

class SpiHost {
public:
    struct Result {
        uint8_t status = 0;
        uint32_t data = 0;
        bool stray_miso = false;   // MISO high outside its fields
        uint64_t start = 0;        // host_cs_n falls
        uint64_t issue = 0;        // the SCLK edge that issues the access
        uint64_t end = 0;          // host_cs_n rises
    };

    // A frame as the host sent it, with its times and, once it has ended, its answer
    struct Frame {
        bool read;
        uint16_t address;
        uint32_t data;
        Result result;
    };

    SpiHost(Bench& bench, const ClockSource& oscillator);

    // Called as each frame starts (planned times only) and as it ends
    std::vector<std::function<void(const Frame&)>> frame_started;
    std::vector<std::function<void(const Frame&)>> frame_ended;

    // Place every rising SCLK edge this long after a clk_hk edge. A small
    // value is the worst case, because the port then sees the edge late.
    void set_phase(int ps) { phase_ = ps; }

    // Frames run one at a time; the blocking forms wait for the end
    Result read(uint16_t address);
    Result write(uint16_t address, uint32_t data);
    void start(bool read, uint16_t address, uint32_t data, std::function<void(const Result&)> done = {});
    // Make the next frame select no earlier than this
    void start_no_earlier(uint64_t time) { start_at_ = time; }
    bool busy() const { return busy_; }
    const Result& last() const { return result_; }
    // Times of the frame in progress, known as soon as it starts
    const Result& planned() const { return planned_; }

    // Times a frame would have if it started at a given moment
    Result plan(bool read, uint64_t select) const;
    uint64_t ready_time() const { return ready_; }

    long frames() const { return frames_; }

private:
    uint64_t rise_after(uint64_t time) const;

    Bench& bench_;
    const ClockSource& oscillator_;
    int phase_ = 200;
    bool busy_ = false;
    Result result_;
    Result planned_;
    uint64_t ready_ = 0;
    uint64_t start_at_ = 0;
    long frames_ = 0;
};

}  // namespace tb
