// Gate-bias DAC model
#include "bias.hpp"

#include "Vtop.h"

namespace tb {

BiasDac::BiasDac(Bench& bench, const BiasFormat& format, const BiasSequence& sequence)
    : bench_(bench), format_(format), sequence_(sequence)
{
    bench_.on_eval([this] { watch(); });
}

void BiasDac::watch()
{
    Vtop& pins = bench_.pins();
    int sync = pins.bias_sync_n;
    int clock = pins.bias_sclk;
    int data = pins.bias_sdi;

    // Take the levels of the first evaluation as the idle state
    if (!started_) {
        started_ = true;
        sync_ = sync;
        clock_ = clock;
        data_ = data;
        return;
    }

    // Shift in the level SDI had before the sampling edge
    if (clock != clock_) {
        bool sampling = format_.falling_edge ? !clock : clock;
        if (sampling && in_frame_) {
            if (data != data_ && !hold_reported_) {
                hold_reported_ = true;
                ++odd_frames_;
                if (sequence_.enabled)
                    tally.fail("bias_sdi changes on the sampling edge of bias_sclk at %.3f ns", bench_.now() / 1000.0);
            }
            word_ = word_ << 1 | uint64_t(data_);
            ++count_;
        }
        clock_ = clock;
    }

    // Frame on bias_sync_n low
    if (sync != sync_) {
        if (!sync) {
            if (clock != int(format_.clock_idles_high)) {
                ++odd_frames_;
                if (sequence_.enabled)
                    tally.fail("bias_sclk is %d when bias_sync_n falls at %.3f ns, it idles %s", clock,
                               bench_.now() / 1000.0, format_.clock_idles_high ? "high" : "low");
            }
            in_frame_ = true;
            hold_reported_ = false;
            start_ = bench_.now();
            count_ = 0;
            word_ = 0;
        } else if (in_frame_) {
            end_frame();
        }
        sync_ = sync;
    }
    data_ = data;
}

// A frame off the layout is counted, and fails while the sequencing check is on
void BiasDac::end_frame()
{
    in_frame_ = false;
    if (count_ != format_.bits) {
        if (++odd_frames_ == 1 || sequence_.enabled)
            tally.note("bias DAC frame from %.3f ns has %d bits, the DAC takes %d", start_ / 1000.0, count_,
                       format_.bits);
        if (sequence_.enabled)
            tally.fail("bias DAC frame of %d bits does not fit the layout", count_);
        return;
    }
    uint64_t field = (uint64_t(1) << format_.command_bits) - 1;
    uint32_t command = uint32_t((word_ >> format_.command_lsb) & field);
    uint64_t used = field << format_.command_lsb |
                    ((uint64_t(1) << format_.address_bits) - 1) << format_.address_lsb |
                    ((uint64_t(1) << format_.code_bits) - 1) << format_.code_lsb;
    if (command != format_.command || (word_ & ~used) != 0) {
        ++odd_frames_;
        if (sequence_.enabled)
            tally.fail("bias DAC frame 0x%06llx from %.3f ns has command 0x%x or a bit outside its fields",
                       (unsigned long long)word_, start_ / 1000.0, command);
        return;
    }
    Frame frame;
    frame.start = start_;
    frame.end = bench_.now();
    frame.word = uint32_t(word_);
    frame.channel = int((word_ >> format_.address_lsb) & ((1u << format_.address_bits) - 1));
    frame.code = uint32_t((word_ >> format_.code_lsb) & ((1u << format_.code_bits) - 1));
    frames_.push_back(frame);
    if (plusarg_flag("trace_bias"))
        tally.note("bias DAC frame 0x%06x: channel %d code %u", frame.word, frame.channel, frame.code);
}

bool BiasDac::is_on(int channel, uint32_t code) const
{
    int64_t expected = sequence_.on_code[size_t(channel)];
    return expected < 0 ? code != sequence_.off_code : code == uint32_t(expected);
}

// Every channel must get its off code after the cause of a kill and soon
// after the kill itself, which the guard may only place at its deadline
void BiasDac::killed(uint64_t cause, uint64_t time)
{
    if (!sequence_.enabled)
        return;
    rise_pending_ = true;
    for (const auto& window : quiet_)
        if (time >= window.first && time <= window.second) {
            tally.note("kill at %.3f us by the power-on reset, which sends no off codes", time / 1e6);
            return;
        }
    bench_.at(time + sequence_.off_within, [this, cause, time] {
        for (int channel = 0; channel < txc::kBranches; ++channel) {
            bool sent = false;
            for (const Frame& frame : frames_)
                if (frame.channel == channel && frame.end >= cause && frame.code == sequence_.off_code)
                    sent = true;
            ++sequence_checks_;
            tally.check(sent, "bias channel %d got no off code within %.1f us of the kill at %.3f us", channel,
                        sequence_.off_within / 1e6, time / 1e6);
        }
    });
}

void BiasDac::armed(uint64_t issue)
{
    arm_issue_ = issue;
    rise_pending_ = true;
}

// At the first enable rise after an arm, every channel must hold the on
// code that it was sent after the arm, the settle time before the rise
void BiasDac::rose(uint64_t time)
{
    if (!sequence_.enabled || !rise_pending_)
        return;
    rise_pending_ = false;
    for (int channel = 0; channel < txc::kBranches; ++channel) {
        const Frame* last = nullptr;
        for (const Frame& frame : frames_)
            if (frame.channel == channel && frame.end + sequence_.settle <= time)
                last = &frame;
        bool ok = last && last->end >= arm_issue_ && is_on(channel, last->code);
        const char* held = !last ? "no code" : !is_on(channel, last->code) ? "a code that is not its on code"
                                                                           : "an on code sent before the arm";
        ++sequence_checks_;
        tally.check(ok, "bias channel %d holds %s when pa_en rises at %.3f us (arm at %.3f us, settle %.1f us)",
                    channel, held, time / 1e6, arm_issue_ / 1e6, sequence_.settle / 1e6);
    }
}

void BiasDac::finish()
{
    if (in_frame_)
        tally.fail("bias DAC frame from %.3f ns never ended", start_ / 1000.0);
    tally.note("bias DAC: %zu frames decoded, %ld off the layout or its sampling edge, %ld sequencing checks%s",
               frames_.size(), odd_frames_, sequence_checks_, sequence_.enabled ? "" : " (sequencing check off)");
}

}  // namespace tb
