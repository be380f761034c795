// ============================================================================
// test_engine.cpp  Solution queue, laterality choice and range margin
// ============================================================================

#include <algorithm>
#include <cstdlib>
#include <deque>
#include <iterator>
#include <map>
#include <random>
#include <set>
#include <string>
#include <tuple>

#include "cases.h"
#include "harness.h"
#include "reference.h"
#include "stimulus.h"
#include "tables.h"

using stimulus::Plan;
using stimulus::Run;

namespace {

constexpr int kLaneCycles = 5;
constexpr int kSolutionDepth = 8;

// ----------------------------------------------------------------------------
// Solution queue replayed from the model's own issue records
// ----------------------------------------------------------------------------

// The lane results come from the trace, so this checks the queue alone. A
// kept three-layer laterality issued in cycle x enters in cycle x + 5, the
// solution of a four-layer job 5 cycles after its last laterality, the head
// is applied before the append, a solution finding the queue full is dropped
// and one applied after cycle 2(b + 36) - 1 is late. The issue record carries
// the cycle of the job's last laterality, and its lateralities were issued in
// the cycles before it, one per cycle in table order.
struct Replay {
    std::array<int64_t, reference::kGroups> full {};
    std::array<int64_t, reference::kGroups> late {};
    std::multiset<std::tuple<int64_t, int, int64_t>> applied;   // cycle, group, bin
    int64_t entered = 0;
    int64_t depth = 0;                                           // largest backlog seen
    int64_t busiest = 0;                                         // most solutions entering in one cycle
    int64_t run = 0;                                             // longest run of cycles with an entry
};

Replay replay(const dtbx::Output& output)
{
    std::array<std::multimap<int64_t, int64_t>, reference::kGroups> entering;   // cycle, bin
    for (const dtbx::TraceRecord& record : output.trace) {
        if (record.kind != dtbx::TraceRecord::kIssue)
            continue;
        const reference::Entry& entry = reference::entries()[size_t(record.entry)];
        auto& list = entering[size_t(record.group)];
        int best = -1;
        for (int laterality = 0; laterality < entry.lateralities; ++laterality) {
            if (record.lane_status[size_t(laterality)] != dtbx::kLaneKept)
                continue;
            int64_t issued = record.cycle - (entry.lateralities - 1 - laterality);
            if (!entry.four)
                list.insert({issued + kLaneCycles, record.lane_bin[size_t(laterality)]});
            else if (best < 0 || record.lane_residual[size_t(laterality)] < record.lane_residual[size_t(best)])
                best = laterality;
        }
        if (best >= 0)
            list.insert({record.cycle + kLaneCycles, record.lane_bin[size_t(best)]});
    }

    Replay result;
    for (int g = 0; g < reference::kGroups; ++g) {
        const auto& list = entering[size_t(g)];
        if (list.empty())
            continue;
        std::deque<int64_t> queue;
        auto next = list.begin();
        int64_t run = 0;
        for (int64_t cycle = list.begin()->first; next != list.end() || !queue.empty(); ++cycle) {
            if (!queue.empty()) {
                int64_t bin = queue.front();
                queue.pop_front();
                if (cycle > 2 * (bin + reference::kReadout) - 1)
                    ++result.late[size_t(g)];
                else
                    result.applied.insert({cycle, g, bin});
            }
            int64_t count = 0;
            for (; next != list.end() && next->first <= cycle; ++next, ++count) {
                ++result.entered;
                if (queue.size() >= size_t(kSolutionDepth))
                    ++result.full[size_t(g)];
                else
                    queue.push_back(next->second);
            }
            run = count > 0 ? run + 1 : 0;
            result.busiest = std::max(result.busiest, count);
            result.run = std::max(result.run, run);
            result.depth = std::max(result.depth, int64_t(queue.size()));
        }
    }
    return result;
}

// Model counters and applications against the replay of its own trace
void check_replay(harness::Context& context, const Run& run, const std::string& name)
{
    Replay expected = replay(run.output);
    std::multiset<std::tuple<int64_t, int, int64_t>> applied;
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kAccumulate)
            applied.insert({record.cycle, record.group, record.crossing});
    for (int g = 0; g < reference::kGroups; ++g) {
        const dtbx::EngineCounters& counters = run.output.engines[size_t(g)];
        std::string group = name + ", group " + std::to_string(g);
        context.equal(counters.queue_full, expected.full[size_t(g)],
                      group + ": solutions dropped at a full queue, replayed from the issue records (section 8.5)");
        context.equal(counters.late, expected.late[size_t(g)],
                      group + ": late solutions, replayed from the issue records (section 8.5)");
    }
    std::vector<std::tuple<int64_t, int, int64_t>> missing, extra;
    std::set_difference(expected.applied.begin(), expected.applied.end(), applied.begin(), applied.end(),
                        std::back_inserter(missing));
    std::set_difference(applied.begin(), applied.end(), expected.applied.begin(), expected.applied.end(),
                        std::back_inserter(extra));
    auto text = [](const std::tuple<int64_t, int, int64_t>& key) {
        return "cycle " + std::to_string(std::get<0>(key)) + ", group " + std::to_string(std::get<1>(key)) +
               ", bin " + std::to_string(std::get<2>(key));
    };
    for (size_t k = 0; k < missing.size() && k < 3; ++k)
        context.fail(name + ": replay applies a solution at " + text(missing[k]) + ", the model does not");
    for (size_t k = 0; k < extra.size() && k < 3; ++k)
        context.fail(name + ": model applies a solution at " + text(extra[k]) + ", the replay does not");
    context.equal(int64_t(missing.size() + extra.size()), int64_t(0),
                  name + ": applications that differ from the replayed queue (section 8.5)");
}

// A burst of noise hits in the cells of one group
Plan burst(uint64_t seed, int hits, int spread, int64_t at, int group)
{
    Plan plan;
    plan.length = at + 200;
    std::mt19937_64 random(seed);
    for (int k = 0; k < hits; ++k) {
        int layer = int(random() % 4);
        int cell = 2 * group - 1 + int(random() % 4);
        plan.hits.push_back({layer, cell, 8 * at + int64_t(random() % uint64_t(8 * spread))});
    }
    return plan;
}

int64_t total(const reference::Result& result, int64_t reference::Counts::*field)
{
    int64_t sum = 0;
    for (const reference::Counts& counts : result.engines)
        sum += counts.*field;
    return sum;
}

// Times of a hit set relative to the crossing of its latest hit
std::array<int64_t, 4> relative(const std::array<int64_t, 4>& time, int present, int64_t& last)
{
    last = -(int64_t(1) << 40);
    for (int layer = 0; layer < 4; ++layer)
        if ((present >> layer) & 1)
            last = std::max(last, reference::floor_div(time[size_t(layer)], 8));
    std::array<int64_t, 4> result {{0, 0, 0, 0}};
    for (int layer = 0; layer < 4; ++layer)
        if ((present >> layer) & 1)
            result[size_t(layer)] = time[size_t(layer)] - 8 * last;
    return result;
}

std::string sides_text(const reference::Entry& entry, int lane)
{
    std::string text;
    for (int layer = 0; layer < 4; ++layer)
        text += !((entry.present >> layer) & 1) ? '-' : ((entry.sides[size_t(lane)] >> layer) & 1) ? 'R' : 'L';
    return text;
}

}  // namespace

// ----------------------------------------------------------------------------
// Solution queue at its full entry rate: nothing dropped
// ----------------------------------------------------------------------------

TEST(solution_queue_full)
{
    // One layer 0 hit and one layer 3 hit in cell c, then a layer 2 hit in
    // cell c + 1 every crossing (shape entry 13). Every layer 2 hit takes
    // the slot of the one before and forms one job of two lateralities,
    // which fill the two cycles up to the next layer 2 hit. The partner
    // times are chosen so that the job keeps both lateralities over several
    // crossings, so a kept solution enters the queue in every cycle. The
    // head leaves in every cycle as well, so the queue never holds more than
    // one solution and none is dropped.
    int entry_index = -1;
    for (size_t e = 0; e < reference::entries().size(); ++e) {
        const reference::Entry& entry = reference::entries()[e];
        if (entry.present == 0xd && entry.offset == std::array<int, 4>{{0, 0, 1, 0}} && entry.lateralities == 2)
            entry_index = int(e);
    }
    if (!context.check(entry_index >= 0, "a two-laterality entry with layers 0, 2, 3 and offsets 0 - 1 0"))
        return;
    const reference::Entry& entry = reference::entries()[size_t(entry_index)];
    int steps = 0;
    int64_t time0 = 0, time3 = 0;
    for (int64_t a = -128; a < 0; ++a)
        for (int64_t b = -128; b < 0; ++b) {
            int m = 0;
            for (; m < 12; ++m) {
                std::array<int64_t, 4> time {{a - 8 * m, 0, 0, b - 8 * m}};
                if (time[0] < -128 || time[3] < -128 || reference::evaluate(entry, 0, time).status != reference::kKept ||
                    reference::evaluate(entry, 1, time).status != reference::kKept)
                    break;
            }
            if (m > steps) {
                steps = m;
                time0 = a;
                time3 = b;
            }
        }
    if (!context.check(steps >= 8, "partner times that keep both lateralities over 8 crossings, found " +
                                       std::to_string(steps)))
        return;

    const int64_t at = 600;
    const int cell = 21;
    Plan plan;
    plan.length = at + 200;
    plan.config.trace = true;
    plan.hits.push_back({0, cell, 8 * at + time0});
    plan.hits.push_back({3, cell, 8 * at + time3});
    int hits = 0;
    for (int m = 0; m < steps; ++m, ++hits)
        plan.hits.push_back({2, cell + 1, 8 * (at + m)});
    Run run = stimulus::execute(plan);
    std::string name = "entry " + std::to_string(entry_index) + " jobs, partners at " + std::to_string(time0) +
                       " and " + std::to_string(time3) + " eighths, " + std::to_string(hits) + " layer 2 hits";

    // Rules: one solution per cycle over a long run, none dropped
    std::map<std::pair<int, int64_t>, int> entries;
    for (const reference::Issue& issue : run.predicted.issues) {
        const reference::Entry& item = reference::entries()[size_t(issue.entry)];
        for (int laterality = 0; laterality < item.lateralities; ++laterality)
            if (issue.solution[size_t(laterality)])
                ++entries[{issue.group, (item.four ? issue.cycle : issue.start + laterality) + kLaneCycles}];
    }
    int most = 0, run_length = 0, longest = 0;
    std::pair<int, int64_t> previous {-1, 0};
    for (const auto& [key, count] : entries) {
        most = std::max(most, count);
        run_length = key.first == previous.first && key.second == previous.second + 1 ? run_length + 1 : 1;
        longest = std::max(longest, run_length);
        previous = key;
    }
    context.equal(most, 1, name + ": most solutions entering one queue in one cycle by the rules (section 8.5)");
    context.check(longest > kSolutionDepth, name + ": cycles in a row with a solution entering by the rules, " +
                                                std::to_string(longest) + ", more than the queue depth");
    context.equal(total(run.predicted, &reference::Counts::queue_full), int64_t(0),
                  name + ": solutions dropped at a full queue by the rules");

    // Model against the rules and against the replay of its own issue records
    int64_t full = 0, late = 0, applied = 0;
    for (const dtbx::EngineCounters& counters : run.output.engines) {
        full += counters.queue_full;
        late += counters.late;
    }
    for (const dtbx::TraceRecord& record : run.output.trace)
        applied += record.kind == dtbx::TraceRecord::kAccumulate ? 1 : 0;
    context.equal(full, int64_t(0), name + ": solutions dropped at a full solution queue (section 8.5)");
    Replay replayed = replay(run.output);
    context.equal(applied + late + full, replayed.entered,
                  name + ": solutions applied, late and dropped against those the jobs kept (section 8.5)");
    context.equal(replayed.busiest, int64_t(1), name + ": most solutions entering in one cycle, replayed from the "
                                                       "issue records (section 8.5)");
    context.equal(replayed.depth, int64_t(1), name + ": largest backlog of the replayed queue");
    context.check(replayed.run > kSolutionDepth, name + ": cycles in a row with a solution entering, replayed, " +
                                                     std::to_string(replayed.run));
    stimulus::compare(context, run, plan.sync + 40, plan.length - 80, name);
    stimulus::compare_counters(context, run, name);
    stimulus::compare_applications(context, run, name);
    check_replay(context, run, name);
    context.note(name + ": " + std::to_string(replayed.entered) + " solutions entered, " + std::to_string(applied) +
                 " applied, " + std::to_string(full) + " dropped at a full queue, " + std::to_string(late) +
                 " late, longest run of entries " + std::to_string(longest) + " cycles");
}

// ----------------------------------------------------------------------------
// Late solutions: applied after their bin was read, dropped and counted
// ----------------------------------------------------------------------------

TEST(late_solution)
{
    // First burst whose rules give late solutions, one of them dropped in
    // exactly cycle 2(b + 36) and another applied in 2(b + 36) - 1
    const int64_t at = 600;
    Plan plan;
    uint64_t seed = 0;
    for (uint64_t candidate = 1; candidate <= 2000 && seed == 0; ++candidate) {
        Plan trial = burst(candidate, 12, 3, at, 10);
        trial.model = false;
        Run predicted = stimulus::execute(trial);
        if (total(predicted.predicted, &reference::Counts::queue_full) != 0)
            continue;
        bool dropped = false, applied = false;
        for (const reference::Application& application : predicted.predicted.applications) {
            int64_t read = 2 * (application.bin + reference::kReadout);
            dropped = dropped || (application.late && application.cycle == read);
            applied = applied || (!application.late && application.cycle == read - 1);
        }
        if (dropped && applied) {
            seed = candidate;
            plan = trial;
        }
    }
    if (!context.check(seed != 0, "a burst with late solutions at both sides of the read cycle was found"))
        return;
    plan.model = true;
    plan.config.trace = true;
    Run run = stimulus::execute(plan);
    std::string name = "burst seed " + std::to_string(seed);

    int64_t late = 0;
    for (const dtbx::EngineCounters& counters : run.output.engines)
        late += counters.late;
    context.check(late >= 1, name + ": late solutions dropped, got " + std::to_string(late));
    int64_t after = 0, edge = 0;
    for (const dtbx::TraceRecord& record : run.output.trace) {
        if (record.kind != dtbx::TraceRecord::kAccumulate)
            continue;
        int64_t read = 2 * (record.crossing + reference::kReadout);
        edge += record.cycle == read - 1 ? 1 : 0;
        if (record.cycle >= read && ++after <= 3)
            context.fail(name + ": group " + std::to_string(record.group) + " applies bin " +
                         std::to_string(record.crossing) + " in cycle " + std::to_string(record.cycle) +
                         ", expected it dropped as late after cycle " + std::to_string(read - 1) + " (section 8.5)");
    }
    context.equal(after, int64_t(0), name + ": solutions applied after their bin was read");
    context.check(edge >= 1, name + ": a solution applied in the last cycle before its bin is read, 2(b + 36) - 1");
    stimulus::compare(context, run, plan.sync + 40, plan.length - 80, name);
    stimulus::compare_counters(context, run, name);
    stimulus::compare_applications(context, run, name);
    check_replay(context, run, name);
    context.note(name + ": " + std::to_string(late) + " late solutions");
}

// ----------------------------------------------------------------------------
// Four-layer jobs keep only their straightest kept laterality
// ----------------------------------------------------------------------------

TEST(straightest_laterality)
{
    struct Case {
        std::string kind;
        bool found = false;
        double x0 = 0.0, angle = 0.0;
        int phase = 0;
    };
    // A unique straightest laterality after the earliest kept one and in
    // another bin, a tie between lateralities in two bins, two kept
    // lateralities in one bin. Tracks within 30 degrees at the collision
    // phase first.
    Case cases[3] = {{"straightest laterality after the earliest kept one, in another bin"},
                     {"tie on the residual between two bins"}, {"second kept laterality in the same bin"}};
    const int64_t n = 600;
    for (int phase : {4, 3, 5, 2, 6, 1, 7, 0})
        for (double angle = -30.0; angle <= 30.0; angle += 0.5)
            for (double x0 = 20.01; x0 < 22.0; x0 += 0.02) {
                stimulus::TrackHits track = stimulus::exact_track(x0, angle, 8 * n + phase);
                reference::Pattern pattern = reference::pattern(track.crossing, 0xf);
                int entry_index = 0, true_lane = 0;
                if (!pattern.fits || !reference::find_item(pattern, entry_index, true_lane))
                    continue;
                const reference::Entry& entry = reference::entries()[size_t(entry_index)];
                int64_t last = 0;
                auto time = relative(track.time, 0xf, last);
                std::array<reference::Lane, 4> lanes;
                std::vector<int> kept;
                for (int lane = 0; lane < entry.lateralities; ++lane) {
                    lanes[size_t(lane)] = reference::evaluate(entry, lane, time);
                    if (lanes[size_t(lane)].status == reference::kKept)
                        kept.push_back(lane);
                }
                if (kept.size() < 2)
                    continue;
                int64_t smallest = 1 << 30;
                for (int lane : kept)
                    smallest = std::min(smallest, lanes[size_t(lane)].residual());
                int ties = 0, best = -1;
                bool tie_bins = false, same_bin = false;
                for (int lane : kept)
                    if (lanes[size_t(lane)].residual() == smallest) {
                        ++ties;
                        best = best < 0 ? lane : best;
                        tie_bins = tie_bins || lanes[size_t(lane)].offset != lanes[size_t(best)].offset;
                    }
                for (int lane : kept)
                    same_bin = same_bin || (lane != best && lanes[size_t(lane)].offset == lanes[size_t(best)].offset);
                bool other_bin = lanes[size_t(kept.front())].offset != lanes[size_t(best)].offset;
                int kind = ties == 1 && best != kept.front() && other_bin ? 0
                           : ties > 1 && tie_bins                          ? 1
                           : ties == 1 && same_bin                         ? 2
                                                                           : -1;
                if (kind < 0 || cases[kind].found)
                    continue;
                cases[kind].found = true;
                cases[kind].x0 = x0;
                cases[kind].angle = angle;
                cases[kind].phase = phase;
            }

    for (const Case& item : cases) {
        if (!context.check(item.found, "a clean four-layer track with a " + item.kind + " was found"))
            continue;
        Plan plan;
        plan.length = n + 120;
        plan.config.trace = true;
        stimulus::TrackHits track = cases::place(plan, item.x0, item.angle, n, -1, item.phase);
        Run run = stimulus::execute(plan);

        reference::Pattern pattern = reference::pattern(track.crossing, 0xf);
        int entry_index = 0, true_lane = 0;
        reference::find_item(pattern, entry_index, true_lane);
        const reference::Entry& entry = reference::entries()[size_t(entry_index)];
        int64_t last = 0;
        auto time = relative(track.time, 0xf, last);
        std::array<reference::Lane, 4> lanes;
        for (int lane = 0; lane < entry.lateralities; ++lane)
            lanes[size_t(lane)] = reference::evaluate(entry, lane, time);
        auto chosen = reference::solutions(entry, lanes);
        int lane_kept = int(std::find(chosen.begin(), chosen.end(), true) - chosen.begin());
        const reference::Lane& straightest = lanes[size_t(lane_kept)];
        int64_t bin = last + straightest.offset;

        std::string name = item.kind + ": track at x0 " + std::to_string(item.x0) + ", " +
                           std::to_string(item.angle) + " degrees, phase " + std::to_string(item.phase) +
                           ", entry " + std::to_string(entry_index) + ", true laterality " +
                           sides_text(entry, true_lane) + ", kept";
        for (int lane = 0; lane < entry.lateralities; ++lane)
            if (lanes[size_t(lane)].status == reference::kKept)
                name += " " + sides_text(entry, lane) + " (r " + std::to_string(lanes[size_t(lane)].residual()) +
                        ", bin n" + (lanes[size_t(lane)].offset + last - n >= 0 ? "+" : "") +
                        std::to_string(lanes[size_t(lane)].offset + last - n) + ")";
        name += ", straightest " + sides_text(entry, lane_kept);
        context.note(name);

        // The model evaluates the same lateralities
        int issued = 0;
        for (const dtbx::TraceRecord& record : run.output.trace) {
            if (record.kind != dtbx::TraceRecord::kIssue || record.entry != entry_index || record.crossing != last)
                continue;
            ++issued;
            for (int lane = 0; lane < entry.lateralities; ++lane)
                context.equal(int(record.lane_status[size_t(lane)] == dtbx::kLaneKept),
                              int(lanes[size_t(lane)].status == reference::kKept),
                              name + ": laterality " + sides_text(entry, lane) + " kept in group " +
                                  std::to_string(record.group) + " (section 8.4)");
        }
        context.check(issued >= 1, name + ": the four-layer job was issued");

        // One solution, in the bin of the straightest laterality
        const dtbx::Primitive* got = run.primitive(bin);
        context.check(got && got->quality == 2 && got->count == 1 && got->angle == straightest.angle,
                      name + ": primitive of crossing index " + std::to_string(bin) + " expected quality 2, count 1, "
                      "angle " + std::to_string(straightest.angle) + " of the straightest laterality (sections 8.4, "
                      "8.5), got " + (got ? stimulus::describe(got->word) : std::string("none")));
        for (int lane = 0; lane < entry.lateralities; ++lane) {
            int64_t other = last + lanes[size_t(lane)].offset;
            if (lane == lane_kept || lanes[size_t(lane)].status != reference::kKept || other == bin)
                continue;
            int64_t raised = 0;
            for (const dtbx::TraceRecord& record : run.output.trace)
                if (record.kind == dtbx::TraceRecord::kAccumulate && record.crossing == other &&
                    (record.value >> 4) == 2)
                    ++raised;
            context.equal(raised, int64_t(0), name + ": four-layer solutions applied to bin " +
                                                  std::to_string(other) + " of the kept laterality " +
                                                  sides_text(entry, lane) + " that is not the straightest");
        }
        stimulus::compare(context, run, n - 20, n + 20, name);
    }
}

// ----------------------------------------------------------------------------
// Straightness ties go to the later t0
// ----------------------------------------------------------------------------

TEST(later_t0_tie)
{
    struct Case {
        std::string kind;
        bool found = false;
        double x0 = 0.0, angle = 0.0;
        int phase = 0;
    };
    // The expected laterality is worked out here from the lane values, not
    // with reference::solutions. Only the first kind separates the rule from
    // the former earliest-in-entry rule.
    Case cases[3] = {{"tie with the later t0 later in the entry"}, {"tie with the later t0 earlier in the entry"},
                     {"tie of both the residual and t0"}};
    const int64_t n = 600;
    for (int phase = 0; phase < 8; ++phase)
        for (double angle = -30.0; angle <= 30.0; angle += 0.5)
            for (double x0 = 20.01; x0 < 22.0; x0 += 0.02) {
                stimulus::TrackHits track = stimulus::exact_track(x0, angle, 8 * n + phase);
                reference::Pattern pattern = reference::pattern(track.crossing, 0xf);
                int entry_index = 0, true_lane = 0;
                if (!pattern.fits || !reference::find_item(pattern, entry_index, true_lane))
                    continue;
                const reference::Entry& entry = reference::entries()[size_t(entry_index)];
                int64_t last = 0;
                auto time = relative(track.time, 0xf, last);
                int64_t smallest = 1 << 30;
                std::array<reference::Lane, 4> lanes;
                for (int lane = 0; lane < entry.lateralities; ++lane) {
                    lanes[size_t(lane)] = reference::evaluate(entry, lane, time);
                    if (lanes[size_t(lane)].status == reference::kKept)
                        smallest = std::min(smallest, lanes[size_t(lane)].residual());
                }
                std::vector<int> tied;
                for (int lane = 0; lane < entry.lateralities; ++lane)
                    if (lanes[size_t(lane)].status == reference::kKept && lanes[size_t(lane)].residual() == smallest)
                        tied.push_back(lane);
                if (tied.size() < 2)
                    continue;
                // Tied lateralities must differ in bin or angle to be told apart
                const reference::Lane& one = lanes[size_t(tied[0])];
                const reference::Lane& two = lanes[size_t(tied[1])];
                int kind = two.t0 > one.t0 ? 0 : two.t0 < one.t0 ? 1 : 2;
                if (cases[kind].found || (one.offset == two.offset && one.angle == two.angle))
                    continue;
                cases[kind].found = true;
                cases[kind].x0 = x0;
                cases[kind].angle = angle;
                cases[kind].phase = phase;
            }

    for (const Case& item : cases) {
        if (!item.found) {
            context.note(item.kind + ": no clean track within 30 degrees gives one, so the rule is not exercised");
            continue;
        }
        Plan plan;
        plan.length = n + 120;
        plan.config.trace = true;
        stimulus::TrackHits track = cases::place(plan, item.x0, item.angle, n, -1, item.phase);
        Run run = stimulus::execute(plan);

        reference::Pattern pattern = reference::pattern(track.crossing, 0xf);
        int entry_index = 0, true_lane = 0;
        reference::find_item(pattern, entry_index, true_lane);
        const reference::Entry& entry = reference::entries()[size_t(entry_index)];
        int64_t last = 0;
        auto time = relative(track.time, 0xf, last);
        std::array<reference::Lane, 4> lanes;
        for (int lane = 0; lane < entry.lateralities; ++lane)
            lanes[size_t(lane)] = reference::evaluate(entry, lane, time);

        // Smallest residual, then the latest t0, then the earliest lane
        int expected = -1;
        for (int lane = 0; lane < entry.lateralities; ++lane) {
            const reference::Lane& candidate = lanes[size_t(lane)];
            if (candidate.status != reference::kKept)
                continue;
            if (expected < 0) {
                expected = lane;
                continue;
            }
            const reference::Lane& held = lanes[size_t(expected)];
            if (candidate.residual() < held.residual() ||
                (candidate.residual() == held.residual() && candidate.t0 > held.t0))
                expected = lane;
        }
        const reference::Lane& kept = lanes[size_t(expected)];
        int64_t bin = last + kept.offset;

        std::string name = item.kind + ": track at x0 " + std::to_string(item.x0) + ", " +
                           std::to_string(item.angle) + " degrees, phase " + std::to_string(item.phase) +
                           ", entry " + std::to_string(entry_index) + ", true laterality " +
                           sides_text(entry, true_lane) + ", kept";
        for (int lane = 0; lane < entry.lateralities; ++lane)
            if (lanes[size_t(lane)].status == reference::kKept)
                name += " " + sides_text(entry, lane) + " (r " + std::to_string(lanes[size_t(lane)].residual()) +
                        ", t0 " + std::to_string(lanes[size_t(lane)].t0) + ", bin n" +
                        (lanes[size_t(lane)].offset + last - n >= 0 ? "+" : "") +
                        std::to_string(lanes[size_t(lane)].offset + last - n) + ")";
        name += ", goes on " + sides_text(entry, expected);
        context.note(name);
        context.check(reference::solutions(entry, lanes)[size_t(expected)],
                      name + ": the predictor sends the same laterality on");

        // The model's lane values and the job's issue timing
        int issued = 0;
        for (const dtbx::TraceRecord& record : run.output.trace) {
            if (record.kind != dtbx::TraceRecord::kIssue || record.entry != entry_index || record.crossing != last)
                continue;
            ++issued;
            for (int lane = 0; lane < entry.lateralities; ++lane) {
                if (lanes[size_t(lane)].status != reference::kKept)
                    continue;
                context.equal(int64_t(record.lane_t0[size_t(lane)]), lanes[size_t(lane)].t0,
                              name + ": t0 of " + sides_text(entry, lane) + " in group " +
                                  std::to_string(record.group));
                context.equal(int64_t(record.lane_residual[size_t(lane)]), lanes[size_t(lane)].residual(),
                              name + ": residual of " + sides_text(entry, lane) + " in group " +
                                  std::to_string(record.group));
            }
        }
        context.check(issued >= 1, name + ": the four-layer job was issued");

        // Every tied bin still open, so the tie decides
        for (const reference::Issue& issue : run.predicted.issues) {
            if (issue.entry != entry_index || issue.crossing + run.sync != last)
                continue;
            for (int lane = 0; lane < entry.lateralities; ++lane)
                if (lanes[size_t(lane)].status == reference::kKept)
                    context.check(issue.cycle + 6 <= 2 * (issue.bin[size_t(lane)] + reference::kReadout) - 1,
                                  name + ": bin of " + sides_text(entry, lane) + " in group " +
                                      std::to_string(issue.group) + " open when the solution is applied (section 8.7)");
        }

        const dtbx::Primitive* got = run.primitive(bin);
        context.check(got && got->quality == 2 && got->count == 1 && got->angle == kept.angle,
                      name + ": primitive of crossing index " + std::to_string(bin) + " expected quality 2, count 1, "
                      "angle " + std::to_string(kept.angle) + " (section 8.4), got " +
                      (got ? stimulus::describe(got->word) : std::string("none")));
        for (int lane = 0; lane < entry.lateralities; ++lane) {
            int64_t other = last + lanes[size_t(lane)].offset;
            if (lane == expected || lanes[size_t(lane)].status != reference::kKept || other == bin)
                continue;
            int64_t raised = 0;
            for (const dtbx::TraceRecord& record : run.output.trace)
                if (record.kind == dtbx::TraceRecord::kAccumulate && record.crossing == other &&
                    (record.value >> 4) == 2)
                    ++raised;
            context.equal(raised, int64_t(0), name + ": four-layer solutions applied to bin " +
                                                  std::to_string(other) + " of " + sides_text(entry, lane));
        }
        stimulus::compare(context, run, n - 20, n + 20, name);
    }
    context.check(cases[0].found, "a tie that the former earliest-in-entry rule decides the other way was found");
}

// ----------------------------------------------------------------------------
// Range check with a margin of 3 eighths
// ----------------------------------------------------------------------------

TEST(range_margin)
{
    // One hit of a clean track moved in time so that a drift time of its true
    // laterality lies just inside or just outside -3 <= T <= T_MAX + 3, with
    // the straightness and window checks passed. The same for the edges of
    // the kept window -16 <= o <= 1. The new hit has a fine time of 0 to 7 and
    // every T passes the range check, so -125 <= t0 <= 10, and with corr of 0
    // to +3 no solution reaches o = -17 or o = 2. Those are not sought.
    struct Target {
        std::string name;
        bool four;
        bool window = false;  // value is o, else a drift time
        bool low;             // the bound at 0, else the one at T_MAX
        int64_t value;
        reference::Status status;
        bool found = false;
        std::array<int64_t, 4> time {};
        std::array<int, 4> cell {};
        int present = 0;
        int entry = 0;
        int lane = 0;
    };
    // Edges written out here, so that the predictor's constants are checked too
    std::vector<Target> targets;
    for (bool four : {false, true})
        for (bool low : {true, false})
            for (int outside : {0, 1}) {
                Target target;
                target.four = four;
                target.low = low;
                target.value = low ? -3 - outside : 125 + outside;
                target.status = outside ? reference::kRange : reference::kKept;
                target.name = std::string(four ? "four" : "three") + "-layer job with T = " +
                              std::to_string(target.value);
                targets.push_back(target);
            }
    for (bool four : {false, true})
        for (int64_t o : {-16, 1}) {
            Target target;
            target.four = four;
            target.window = true;
            target.low = o < 0;
            target.value = o;
            target.status = reference::kKept;
            target.name = std::string(four ? "four" : "three") + "-layer job with o = " + std::to_string(o);
            targets.push_back(target);
        }

    const int64_t n = 600;
    auto open = [&]() {
        for (const Target& target : targets)
            if (!target.found)
                return true;
        return false;
    };
    for (int skip : {-1, 3, 0, 1, 2})
        for (double angle = -30.0; angle <= 30.0 && open(); angle += 2.5)
            for (double x0 = 20.05; x0 < 22.0 && open(); x0 += 0.1)
                for (int phase = 0; phase < 8; phase += 3) {
                    stimulus::TrackHits track = stimulus::exact_track(x0, angle, 8 * n + phase);
                    int present = skip < 0 ? 0xf : 0xf & ~(1 << skip);
                    reference::Pattern pattern = reference::pattern(track.crossing, present);
                    int entry_index = 0, lane = 0;
                    if (!pattern.fits || !reference::find_item(pattern, entry_index, lane))
                        continue;
                    const reference::Entry& entry = reference::entries()[size_t(entry_index)];
                    for (int moved = 0; moved < 4; ++moved) {
                        if (!((present >> moved) & 1))
                            continue;
                        for (int delta = -8; delta <= 8; ++delta) {
                            std::array<int64_t, 4> time = track.time;
                            time[size_t(moved)] += delta;
                            int64_t last = 0;
                            reference::Lane result = reference::evaluate(entry, lane, relative(time, present, last));
                            bool straight = !entry.four || (std::llabs(result.r1) <= reference::kBound &&
                                                            std::llabs(result.r2) <= reference::kBound);
                            bool window = result.offset >= -16 && result.offset <= 1;
                            for (Target& target : targets) {
                                if (target.found || target.four != entry.four || !straight || !window)
                                    continue;
                                if (target.window && (result.status != reference::kKept ||
                                                      result.offset != target.value))
                                    continue;
                                int64_t value = target.low ? result.low : result.high;
                                int64_t other = target.low ? result.high : result.low;
                                bool other_in = other >= -3 && other <= 125;
                                if (!target.window && (value != target.value || !other_in))
                                    continue;
                                target.found = true;
                                target.time = time;
                                target.present = present;
                                target.entry = entry_index;
                                target.lane = lane;
                                for (int layer = 0; layer < 4; ++layer)
                                    target.cell[size_t(layer)] = track.crossing[size_t(layer)].cell;
                            }
                        }
                    }
                }

    // A kept solution in o = 1 needs every drift time near zero, which no
    // track within 45 degrees gives. Such hit sets are taken from small times
    // in the cells of each entry.
    for (Target& target : targets) {
        if (target.found || !target.window)
            continue;
        for (size_t e = 0; e < reference::entries().size() && !target.found; ++e) {
            const reference::Entry& entry = reference::entries()[e];
            if (entry.four != target.four)
                continue;
            std::vector<int> layers;
            for (int layer = 0; layer < 4; ++layer)
                if ((entry.present >> layer) & 1)
                    layers.push_back(layer);
            const int span = 16, count = int(layers.size());
            int64_t combinations = 1;
            for (int k = 0; k < count; ++k)
                combinations *= span;
            for (int64_t code = 0; code < combinations && !target.found; ++code) {
                std::array<int64_t, 4> time {{0, 0, 0, 0}};
                int64_t rest = code;
                for (int layer : layers) {
                    time[size_t(layer)] = 8 * n + 7 - rest % span;
                    rest /= span;
                }
                int64_t last = 0;
                auto relative_time = relative(time, entry.present, last);
                for (int lane = 0; lane < entry.lateralities && !target.found; ++lane) {
                    reference::Lane result = reference::evaluate(entry, lane, relative_time);
                    if (result.status != reference::kKept || result.offset != target.value)
                        continue;
                    target.found = true;
                    target.time = time;
                    target.present = entry.present;
                    target.entry = int(e);
                    target.lane = lane;
                    for (int layer = 0; layer < 4; ++layer)
                        target.cell[size_t(layer)] = 20 + entry.offset[size_t(layer)];
                }
            }
        }
    }

    for (const Target& target : targets) {
        if (!context.check(target.found, "a hit set for a " + target.name + " was found"))
            continue;
        Plan plan;
        plan.length = n + 120;
        plan.config.trace = true;
        for (int layer = 0; layer < 4; ++layer)
            if ((target.present >> layer) & 1)
                plan.hits.push_back({layer, target.cell[size_t(layer)], target.time[size_t(layer)]});
        Run run = stimulus::execute(plan);

        const reference::Entry& entry = reference::entries()[size_t(target.entry)];
        int64_t last = 0;
        reference::Lane expected = reference::evaluate(entry, target.lane, relative(target.time, target.present, last));
        context.equal(int(expected.status), int(target.status), target.name + ": lane recomputed");
        const int entry_index = target.entry, lane = target.lane;
        std::string name = target.name + ", entry " + std::to_string(entry_index) + " laterality " +
                           sides_text(entry, lane) + ", t0 " + std::to_string(expected.t0) + " from crossing index " +
                           std::to_string(last);

        std::string times;
        for (int layer = 0; layer < 4; ++layer)
            if ((target.present >> layer) & 1)
                times += " l" + std::to_string(layer) + " c" + std::to_string(target.cell[size_t(layer)]) + " " +
                         std::to_string(target.time[size_t(layer)] - 8 * n);
        context.note(name + ", hits (eighths from crossing index " + std::to_string(n) + ")" + times + ", o " +
                     std::to_string(expected.offset) + ", T " + std::to_string(expected.low) + " to " +
                     std::to_string(expected.high));

        int issued = 0;
        for (const dtbx::TraceRecord& record : run.output.trace) {
            if (record.kind != dtbx::TraceRecord::kIssue || record.entry != entry_index || record.crossing != last)
                continue;
            ++issued;
            int status = target.status == reference::kKept ? dtbx::kLaneKept : dtbx::kLaneRange;
            context.equal(int(record.lane_status[size_t(lane)]), status,
                          name + ": lane status in group " + std::to_string(record.group) +
                              (target.window ? " (section 8.4, -16 <= o <= 1)" : " (section 8.4, -3 <= T_l <= T_MAX + 3)"));
            if (target.window)
                context.equal(record.lane_bin[size_t(lane)], last + target.value, name + ": bin of the lane");
            context.equal(int64_t(record.lane_t0[size_t(lane)]), expected.t0, name + ": t0 of the lane");
        }
        context.check(issued >= 1, name + ": the job was issued");

        // A kept solution that the job sends on reaches its bin
        std::array<reference::Lane, 4> lanes;
        for (int k = 0; k < entry.lateralities; ++k)
            lanes[size_t(k)] = reference::evaluate(entry, k, relative(target.time, target.present, last));
        if (reference::solutions(entry, lanes)[size_t(lane)]) {
            int64_t bin = last + expected.offset, applied = 0;
            for (const dtbx::TraceRecord& record : run.output.trace)
                applied += record.kind == dtbx::TraceRecord::kAccumulate && record.crossing == bin ? 1 : 0;
            context.check(applied >= 1, name + ": a solution applied to bin " + std::to_string(bin) + " (section 8.5)");
        }
        stimulus::compare(context, run, n - 20, n + 20, name);
    }
}
