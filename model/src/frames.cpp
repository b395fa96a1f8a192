#include "frames.h"

#include <cstdlib>

#include "crc.h"

namespace lane {

uint8_t candidate_crc(const Frame& f) {
    Crc8 crc;
    crc.add_bits(f, 237, 99);
    return crc.value();
}

uint8_t stub_crc(const Frame& f) {
    Crc8 crc;
    crc.add_bits(f, 237, 227);
    crc.add_bits(f, 90, 11);
    return crc.value();
}

uint8_t output_crc(const Frame& f) {
    Crc8 crc;
    crc.add_bits(f, 237, 23);
    return crc.value();
}

Frame encode_input(const InputFrame& in) {
    Frame f;
    set_bits(f, 251, 238, kSync);
    set_bits(f, 237, 230, uint64_t(in.tag) & 0xFF);
    f[229] = in.cvalid;
    f[228] = in.svalid[0];
    f[227] = in.svalid[1];
    if (in.cvalid) put_word(f, 99, pack_candidate(in.cand));
    set_bits(f, 98, 91, candidate_crc(f));
    if (in.svalid[0]) set_bits(f, 90, 51, pack_stub(in.stubs[0]));
    if (in.svalid[1]) set_bits(f, 50, 11, pack_stub(in.stubs[1]));
    set_bits(f, 10, 3, stub_crc(f));
    return f;
}

DecodedFrame decode_input(const Frame& f) {
    DecodedFrame d;
    d.sync_ok = get_bits(f, 251, 238) == kSync;
    d.tag = int(get_bits(f, 237, 230));
    d.cvalid = f[229];
    d.svalid = {f[228], f[227]};
    d.cand_crc_ok = get_bits(f, 98, 91) == candidate_crc(f);
    d.stub_crc_ok = get_bits(f, 10, 3) == stub_crc(f);
    d.cand = unpack_candidate(take_word<128>(f, 99));
    d.stubs[0] = unpack_stub(get_bits(f, 90, 51));
    d.stubs[1] = unpack_stub(get_bits(f, 50, 11));
    return d;
}

Frame encode_output(const OutputFrame& out) {
    Frame f;
    set_bits(f, 251, 238, kSync);
    set_bits(f, 228, 227, uint64_t(out.pair) & 3);
    if (out.event) {
        f[237] = true;
        set_bits(f, 236, 229, uint64_t(out.tag) & 0xFF);
        set_bits(f, 226, 221, uint64_t(saturate_unsigned(out.truncated, 6)));
        set_bits(f, 220, 215, uint64_t(out.dead) & 0x3F);
        put_word(f, 119, out.track_a);
        put_word(f, 23, out.track_b);
    }
    set_bits(f, 22, 15, output_crc(f));
    return f;
}

OutputFrame decode_output(const Frame& f, bool* crc_ok) {
    OutputFrame out;
    out.event = f[237];
    out.tag = int(get_bits(f, 236, 229));
    out.pair = int(get_bits(f, 228, 227));
    out.truncated = int(get_bits(f, 226, 221));
    out.dead = int(get_bits(f, 220, 215));
    out.track_a = take_word<96>(f, 119);
    out.track_b = take_word<96>(f, 23);
    if (crc_ok) *crc_ok = get_bits(f, 22, 15) == output_crc(f);
    return out;
}

LinkRules::LinkRules(const std::array<int, kLinks>& calibration)
    : calibration_(calibration) {}

bool LinkRules::judge(const std::array<LinkInput, kLinks>& links, EventLinks& out) {
    out = EventLinks();

    std::array<DecodedFrame, kLinks> frames;
    for (int i = 0; i < kLinks; ++i) frames[i] = decode_input(links[i].frame);

    // The event number is taken in the first event with a good candidate section, as
    // the tag that most good sections of aligned links carry. A tie goes to the tag
    // of the lowest link among the tied ones.
    if (!numbered_) {
        int votes = 0;
        for (int i = 0; i < kLinks; ++i) {
            if (!links[i].aligned || !frames[i].cand_crc_ok) continue;
            int count = 0;
            for (int j = i; j < kLinks; ++j)
                count += links[j].aligned && frames[j].cand_crc_ok && frames[j].tag == frames[i].tag;
            if (count > votes) {
                votes = count;
                expected_ = frames[i].tag;
            }
        }
        if (votes == 0) return false;
        numbered_ = true;
    } else {
        expected_ = (expected_ + 1) & 0xFF;
    }
    out.tag = expected_;

    for (int i = 0; i < kLinks; ++i) {
        const LinkInput& link = links[i];
        const DecodedFrame& d = frames[i];

        if (held_[i] > 0) {
            --held_[i];
            out.dead[i] = true;
            continue;
        }

        // the receiver tolerates one missing sync pattern and hands the
        // frame over, so only its lock decides here and the crcs do the rest
        if (!link.aligned) {
            out.dead[i] = true;
            continue;
        }

        // a tag only counts when its section passed the crc
        const bool outside = std::abs(link.arrival) > kWindowBits ||
                             std::abs(link.arrival - calibration_[i]) > kWindowBits;
        const bool mismatch = d.tag != expected_ && (d.cand_crc_ok || d.stub_crc_ok);
        if (outside || mismatch) {
            out.dead[i] = true;
            held_[i] = kDeadHold;
            continue;
        }

        out.cand_error[i] = !d.cand_crc_ok;
        out.stub_error[i] = !d.stub_crc_ok;
        out.cand_errors += !d.cand_crc_ok;
        out.stub_errors += !d.stub_crc_ok;

        if (d.cand_crc_ok && d.cvalid && d.cand.seed != 7) {
            out.cand_present[i] = true;
            out.cands[i] = d.cand;
        }

        if (d.stub_crc_ok) {
            for (int j = 0; j < 2; ++j) {
                out.stub_valid[2 * i + j] = d.svalid[j];
                if (d.svalid[j]) out.stubs[2 * i + j] = d.stubs[j];
            }
        }
    }
    return true;
}

}  // namespace lane
