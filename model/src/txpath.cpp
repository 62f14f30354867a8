// Transmit path at group level
#include "txc/txpath.hpp"

namespace txc {

TxPath::TxPath()
{
    reset();
}

void TxPath::reset()
{
    decoder_.reset();
    sequencer_.reset();
    delay_.assign(kLookaheadGroups, Group());
    delay_valid_.assign(kLookaheadGroups, false);
    for (int b = 0; b < kBranches; ++b) {
        banks_[b].reset();
        models_[b].reset();
        models_[b].set_params(banks_[b].to_params());
        generation_[b] = banks_[b].generation();
    }
}

void TxPath::set_observation(bool training_request, int branch)
{
    converter_payload_ = uint16_t((training_request ? 0x80 : 0) | (branch & 7) << 4);
}

TxPath::GroupOut TxPath::push(const Group& in)
{
    return push_control(in, control_word(in.payload));
}

TxPath::GroupOut TxPath::push_control(const Group& in, uint16_t cw)
{
    // The group that carries the second bad word is dropped with the link
    ControlDecoder::Out decoded = decoder_.step(cw);
    return advance(!decoded.framing_loss, in, decoded.start, decoded.mask, decoded.framing_loss);
}

TxPath::GroupOut TxPath::push_idle()
{
    return advance(false, Group(), false, 0, false);
}

TxPath::GroupOut TxPath::advance(bool valid, const Group& in, bool start, uint8_t mask,
                                 bool framing_loss)
{
    GroupOut out{};
    out.framing_loss = framing_loss;

    // Run the sequencer over the four cycles
    Sequencer::CycleOut cycles[kCyclesPerGroup];
    for (int c = 0; c < kCyclesPerGroup; ++c) {
        cycles[c] = sequencer_.step(valid, c, start, mask);
        out.en[c] = cycles[c].en;
    }
    out.permit = cycles[0].permit;

    // Move the sample lookahead
    Group leaving = delay_.front();
    bool leaving_valid = delay_valid_.front();
    delay_.pop_front();
    delay_valid_.pop_front();
    Group entering = in;
    entering.payload = uint16_t((start ? kStartFlag : 0) | mask);
    delay_.push_back(entering);
    delay_valid_.push_back(valid);

    out.valid = leaving_valid;
    out.in = leaving;
    out.out.payload = converter_payload_;

    // Step the models through a group time with no group, off and with zero input
    if (!leaving_valid) {
        for (int b = 0; b < kBranches; ++b)
            models_[b].step(Sample{}, false, false);
        return out;
    }

    // Swap banks, then run each branch
    for (int b = 0; b < kBranches; ++b) {
        if (cycles[0].start && banks_[b].symbol_start())
            out.swapped |= uint8_t(1u << b);
        if (generation_[b] != banks_[b].generation()) {
            models_[b].set_params(banks_[b].to_params());
            generation_[b] = banks_[b].generation();
        }

        bool on = (cycles[0].en >> b) & 1;
        bool permit = (cycles[0].permit >> b) & 1;
        BranchModel::Out result = models_[b].step(leaving.s[b], on, permit);
        out.out.s[b] = result.y;
        if (result.saturated)
            out.saturated |= uint8_t(1u << b);
    }
    return out;
}

}  // namespace txc
