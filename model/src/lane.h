#pragma once
#include <array>
#include <vector>

#include "formats.h"
#include "frames.h"
#include "merge.h"
#include "rank.h"
#include "sched.h"

namespace lane {

struct LaneConfig {
    SchedParams sched;
    int first_phase = 0;  // event_phase of the first numbered event
    std::array<int, kLinks> calibration{};  // calibrated offsets in bits from the origin
};

struct EventCounters {
    int tag = 0;
    int dead = 0;  // bit i for link i
    int cand_error_links = 0;
    int stub_error_links = 0;
    int cand_errors = 0;
    int stub_errors = 0;
    int present = 0;
    int kept = 0;
    int overflow = 0;
    int dispatched = 0;
    int updates = 0;
    int truncated = 0;
    int ranked_out = 0;
};

struct EventResult {
    bool numbered = false;  // false before the lane has an event number
    std::array<Frame, kOutPairs> frames;
    EventCounters counters;
    Ranking ranking;
    MergeResult merged;
    EventSchedule schedule;
};

using LaneInput = std::array<LinkInput, kLinks>;

std::vector<EventResult> run_lane(const LaneConfig& config, const std::vector<LaneInput>& events);

// best final state of a scheduled candidate, through the fixed-point updater
FitResult fit_candidate(const MergedCandidate& m, const CandidateSchedule& s, const EventLinks& links,
                        bool* ok = nullptr);

}  // namespace lane
