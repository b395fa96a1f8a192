#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "formats.h"

namespace lane {

constexpr uint64_t kSync = 0x3F80;  // 14'b11111110000000
constexpr int kWindowBits = 56;      // bits either side of the calibrated offset and the origin
constexpr int kDeadHold = 16;        // events skipped after a dead mark

// contents of one input frame before encoding
struct InputFrame {
    int tag = 0;
    bool cvalid = false;
    std::array<bool, 2> svalid{};
    Candidate cand;
    std::array<Stub, 2> stubs;
};

Frame encode_input(const InputFrame& in);
uint8_t candidate_crc(const Frame& f);
uint8_t stub_crc(const Frame& f);

// one frame as the receiver judges it, each section alone
struct DecodedFrame {
    bool sync_ok = false;
    int tag = 0;
    bool cvalid = false;
    std::array<bool, 2> svalid{};
    bool cand_crc_ok = false;
    bool stub_crc_ok = false;
    Candidate cand;
    std::array<Stub, 2> stubs;
};

DecodedFrame decode_input(const Frame& f);

// contents of one output frame; an idle frame has event clear
struct OutputFrame {
    bool event = false;
    int tag = 0;
    int pair = 0;
    int truncated = 0;
    int dead = 0;  // 6 bits, links 6p..6p+5
    TrackWord track_a;
    TrackWord track_b;
};

Frame encode_output(const OutputFrame& out);
uint8_t output_crc(const Frame& f);
OutputFrame decode_output(const Frame& f, bool* crc_ok = nullptr);

// a link's frame in one frame period, as seen at the event builder
struct LinkInput {
    Frame frame;
    int arrival = 0;  // arrival position of word 0 in bits from the origin
    bool aligned = true;
};

// what an event gets from its links
struct EventLinks {
    int tag = 0;
    std::array<bool, kLinks> dead{};
    std::array<bool, kLinks> cand_present{};
    std::array<Candidate, kLinks> cands;
    std::array<bool, kStubs> stub_valid{};
    std::array<Stub, kStubs> stubs;
    std::array<bool, kLinks> cand_error{};  // crc failed, on links that are not dead
    std::array<bool, kLinks> stub_error{};
    int cand_errors = 0;
    int stub_errors = 0;
};

// link usage rules, with the dead-link hold carried from event to event
class LinkRules {
public:
    // calibrated offsets in bits from the origin; a link without calibration is
    // judged against the origin alone, as one calibrated at 0
    explicit LinkRules(const std::array<int, kLinks>& calibration = {});

    // false while no expected event number exists yet
    bool judge(const std::array<LinkInput, kLinks>& links, EventLinks& out);

    bool numbered() const { return numbered_; }
    int expected_tag() const { return expected_; }

private:
    std::array<int, kLinks> calibration_;
    std::array<int, kLinks> held_{};  // events still to skip
    bool numbered_ = false;
    int expected_ = 0;
};

}  // namespace lane
