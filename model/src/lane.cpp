#include "lane.h"

#include <stdexcept>

#include "updater.h"

namespace lane {

FitResult fit_candidate(const MergedCandidate& m, const CandidateSchedule& s, const EventLinks& links, bool* ok) {
    const std::vector<int> layers = walk_layers(m);
    std::vector<fx::State> states;
    states.reserve(s.nodes.size());
    const fx::State seed = fx::seed(m.seed_cand);

    // nodes come in return order, so a parent is always computed first
    for (const BranchNode& node : s.nodes) {
        const fx::State& parent = node.parent < 0 ? seed : states[node.parent];
        const int number = m.hyp[layers[node.walk]][node.hyp];
        if (links.stub_valid[number])
            states.push_back(fx::update(parent, links.stubs[number]));
        else
            states.push_back(parent);
    }

    // most fitted stubs, then lowest chi-square, then earliest return
    int best = -1;
    int best_depth = -1;
    uint32_t best_chi2 = 0;
    for (int id : s.finals) {
        const int depth = fx::depth(states[id]);
        const uint32_t chi2 = fx::chi2(states[id]);
        if (depth > best_depth || (depth == best_depth && chi2 < best_chi2)) {
            best = id;
            best_depth = depth;
            best_chi2 = chi2;
        }
    }

    FitResult result;
    result.number = m.number;
    if (ok) *ok = best >= 0;
    if (best < 0) return result;
    result.chi2 = best_chi2;
    result.track = fx::track(states[best], m.seed_cand.seed);
    return result;
}

namespace {

struct Prepared {
    EventLinks links;
    MergeResult merged;
    std::vector<int> dispatched;  // index into merged.kept, in dispatch order
};

}  // namespace

std::vector<EventResult> run_lane(const LaneConfig& config, const std::vector<LaneInput>& events) {
    std::vector<EventResult> results(events.size());
    std::vector<Prepared> prepared(events.size());
    LinkRules rules(config.calibration);
    int first = -1;

    // link rules and merge
    for (size_t e = 0; e < events.size(); ++e) {
        Prepared& p = prepared[e];
        EventResult& r = results[e];
        r.numbered = rules.judge(events[e], p.links);
        for (int pair = 0; pair < kOutPairs; ++pair) {
            OutputFrame idle;
            idle.pair = pair;
            r.frames[pair] = encode_output(idle);
        }
        if (!r.numbered) continue;
        if (first < 0) first = int(e);

        p.merged = merge(p.links.cand_present, p.links.cands);
        r.merged = p.merged;
        EventCounters& c = r.counters;
        c.tag = p.links.tag;
        for (int i = 0; i < kLinks; ++i) {
            if (p.links.dead[i]) c.dead |= 1 << i;
            if (p.links.cand_error[i]) c.cand_error_links |= 1 << i;
            if (p.links.stub_error[i]) c.stub_error_links |= 1 << i;
            if (p.links.cand_present[i]) ++c.present;
        }
        c.cand_errors = p.links.cand_errors;
        c.stub_errors = p.links.stub_errors;
        c.kept = int(p.merged.kept.size());
        c.overflow = p.merged.overflow;
        for (size_t k = 0; k < p.merged.kept.size(); ++k)
            if (update_count(p.merged.kept[k]) > 0) p.dispatched.push_back(int(k));
        c.dispatched = int(p.dispatched.size());
    }
    if (first < 0) return results;

    // schedule, fit and rank
    size_t next = size_t(first);
    Scheduler scheduler(config.sched, config.first_phase);
    scheduler.run(
        [&](std::vector<SchedCandidate>& cands) {
            if (next >= events.size()) return false;
            const Prepared& p = prepared[next++];
            for (int k : p.dispatched) cands.push_back({p.merged.kept[k].number, walk_counts(p.merged.kept[k])});
            return true;
        },
        [&](EventSchedule&& s) {
            const size_t e = size_t(first) + size_t(s.index);
            const Prepared& p = prepared[e];
            EventResult& r = results[e];
            std::vector<FitResult> fits;
            for (size_t j = 0; j < s.cands.size(); ++j) {
                const CandidateSchedule& cs = s.cands[j];
                if (!cs.finished) continue;
                bool ok = false;
                FitResult fit = fit_candidate(p.merged.kept[p.dispatched[j]], cs, p.links, &ok);
                if (!ok) throw std::logic_error("lane: finished candidate without a final state");
                fits.push_back(fit);
            }
            r.ranking = rank(fits);
            r.counters.updates = s.issued;
            r.counters.truncated = s.truncated;
            r.counters.ranked_out = r.ranking.dropped;

            for (int pair = 0; pair < kOutPairs; ++pair) {
                OutputFrame out;
                out.event = true;
                out.tag = r.counters.tag;
                out.pair = pair;
                out.truncated = s.truncated;
                out.dead = (r.counters.dead >> (6 * pair)) & 0x3F;
                out.track_a = r.ranking.tracks[2 * pair];
                out.track_b = r.ranking.tracks[2 * pair + 1];
                r.frames[pair] = encode_output(out);
            }
            r.schedule = std::move(s);
        });
    return results;
}

}  // namespace lane
