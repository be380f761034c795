// ============================================================================
// test_release.cpp  Two-part release, transport stage and hit order
// ============================================================================

#include <algorithm>
#include <iterator>
#include <set>
#include <string>
#include <tuple>

#include "cases.h"
#include "harness.h"
#include "reference.h"
#include "stimulus.h"

using stimulus::PlacedHit;
using stimulus::Plan;
using stimulus::Run;

namespace {

// A pop in cycle X reaches the hit queue in X + 2 and an idle sequencer
// writes it into the store in X + 3 (sections 7.2, 8.2, 17.5)
constexpr int kPopToStore = 3;

struct Insertion {
    int64_t cycle = 0;
    int     group = 0;
    int64_t crossing = 0;
    int     layer = 0;
    int     j = 0;
    int     jobs = 0;
};

std::vector<Insertion> insertions(const Run& run)
{
    std::vector<Insertion> list;
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kPop)
            list.push_back({record.cycle, record.group, record.crossing, record.layer, record.j, record.jobs});
    return list;
}

// Insertion of the hit in one cell and layer into one group, -1 when none
int64_t inserted_at(const Run& run, int group, int cell, int layer, int64_t crossing)
{
    for (const Insertion& item : insertions(run))
        if (item.group == group && item.layer == layer && item.j == cell - (2 * group - 1) &&
            item.crossing == crossing)
            return item.cycle;
    return -1;
}

PlacedHit pinned(int layer, int cell, int64_t crossing, int fine, int64_t frame)
{
    PlacedHit hit;
    hit.layer = layer;
    hit.cell = cell;
    hit.time = 8 * crossing + fine;
    hit.frame = frame;
    return hit;
}

std::vector<int> groups_of(int cell)
{
    std::vector<int> list;
    for (int g : {(cell + 1) / 2 - 1, (cell + 1) / 2})
        if (g >= 0 && g < reference::kGroups)
            list.push_back(g);
    return list;
}

// Every insertion of the model trace against the rules' own
void compare_insertions(harness::Context& context, const Run& run, const std::string& label)
{
    using Key = std::tuple<int64_t, int, int64_t, int, int>;
    std::multiset<Key> model, rules;
    for (const Insertion& item : insertions(run))
        model.insert(Key{item.cycle, item.group, item.crossing, item.layer, item.j});
    for (const reference::Pop& pop : run.predicted.pops)
        rules.insert(Key{pop.cycle + 2 * run.sync, pop.group, pop.crossing + run.sync, pop.layer, pop.j});
    auto text = [](const Key& key) {
        return "cycle " + std::to_string(std::get<0>(key)) + ", group " + std::to_string(std::get<1>(key)) +
               ", crossing " + std::to_string(std::get<2>(key)) + ", layer " + std::to_string(std::get<3>(key)) +
               ", j " + std::to_string(std::get<4>(key));
    };
    std::vector<Key> missing, extra;
    std::set_difference(rules.begin(), rules.end(), model.begin(), model.end(), std::back_inserter(missing));
    std::set_difference(model.begin(), model.end(), rules.begin(), rules.end(), std::back_inserter(extra));
    for (size_t k = 0; k < missing.size() && k < 3; ++k)
        context.fail(label + ": hit inserted at " + text(missing[k]) + " by the rules, not in the model trace");
    for (size_t k = 0; k < extra.size() && k < 3; ++k)
        context.fail(label + ": model trace inserts a hit at " + text(extra[k]) + ", not by the rules");
    context.equal(int64_t(missing.size() + extra.size()), int64_t(0),
                  label + ": insertions that differ in cycle, group, crossing, layer or j (sections 7, 8.2)");
}

// Hits given with their insertion cycle by the rules, checked in every group of their cell
struct Expected {
    PlacedHit hit;
    int64_t   cycle;           // -1 when never inserted
    std::string name;
};

void check_expected(harness::Context& context, const Run& run, const std::vector<Expected>& list,
                    const std::string& rule)
{
    for (const Expected& item : list)
        for (int g : groups_of(item.hit.cell)) {
            int64_t got = inserted_at(run, g, item.hit.cell, item.hit.layer, item.hit.time / 8);
            context.equal(got, item.cycle, item.name + ", group " + std::to_string(g) + ": insertion cycle (" +
                                               rule + ")");
        }
}

}  // namespace

// ----------------------------------------------------------------------------
// Largest backlog of one release FIFO and its order
// ----------------------------------------------------------------------------

TEST(release_backlog)
{
    // Five hits of crossing t in frames t to t + 4, then one hit each of the
    // busy crossings t + 1 and t + 2 in the only frames left to them. Layer 0
    // only, so no hit forms a job and each is stored the cycle after it
    // reaches its queue.
    Plan plan;
    plan.config.trace = true;
    const int64_t t = 700;
    plan.length = t + 200;
    std::vector<Expected> list;
    const int cells[] = {0, 3, 7, 11, 15};
    for (int k = 0; k < 5; ++k) {
        // Four enter in phase 1 of t + 11 and leave one per cycle from
        // 2t + 23, frame t + 4 enters in phase 1 of t + 12 behind them
        list.push_back({pinned(0, cells[k], t, k, t + k), 2 * t + 23 + k + kPopToStore,
                        "crossing t, frame t + " + std::to_string(k)});
    }
    list.push_back({pinned(0, 1, t + 1, 5, t + 5), 2 * t + 28 + kPopToStore,
                    "crossing t + 1, frame t + 5, late part in phase 1 of t + 13"});
    list.push_back({pinned(0, 5, t + 2, 6, t + 6), 2 * t + 29 + kPopToStore,
                    "crossing t + 2, frame t + 6, late part in phase 1 of t + 14"});
    for (const Expected& item : list)
        plan.hits.push_back(item.hit);
    Run run = stimulus::execute(plan);

    for (const Expected& item : list)
        context.check(cases::carries_hit(run, 0, item.hit.frame), item.name + " is sent in its frame");
    check_expected(context, run, list, "section 7.1, at most four hits wait and none is lost");
    compare_insertions(context, run, "backlog");
    stimulus::compare_counters(context, run, "backlog");
}

// ----------------------------------------------------------------------------
// Two-link groups: a hit two crossings later inserted first
// ----------------------------------------------------------------------------

TEST(two_link_order)
{
    Plan plan;
    plan.config.trace = true;

    // Groups 15 and 16: link 2 sends five hits of crossing t, the last
    // (frame t + 4) in cell 32. Link 1 sends a hit of crossing t + 2 in cell
    // 31, frame t + 2. Both reach the queues in cycle 2t + 29, port a (link 1)
    // first (sections 7.1, 7.2).
    const int64_t t = 700;
    std::vector<Expected> list;
    const int far_cells[] = {37, 40, 43, 46};
    for (int k = 0; k < 4; ++k)
        list.push_back({pinned(0, far_cells[k], t, k, t + k), 2 * t + 23 + k + kPopToStore,
                        "link 2, crossing t, frame t + " + std::to_string(k)});
    list.push_back({pinned(0, 32, t, 4, t + 4), 2 * t + 27 + kPopToStore + 1,
                    "link 2, crossing t, frame t + 4, behind the hit of crossing t + 2"});
    list.push_back({pinned(1, 31, t + 2, 1, t + 2), 2 * t + 27 + kPopToStore,
                    "link 1, crossing t + 2, frame t + 2, port a"});

    // Groups 7 and 8 (review S5): link 0 sends four hits of crossing u, the
    // last (frame u + 3) in cell 15, and link 1 a hit of crossing u + 1 in
    // cell 16, frame u + 1, which arrives a cycle earlier
    const int64_t u = 900;
    const int near_cells[] = {3, 6, 9};
    for (int k = 0; k < 3; ++k)
        list.push_back({pinned(0, near_cells[k], u, k, u + k), 2 * u + 23 + k + kPopToStore,
                        "link 0, crossing u, frame u + " + std::to_string(k)});
    list.push_back({pinned(0, 15, u, 3, u + 3), 2 * u + 26 + kPopToStore,
                    "link 0, crossing u, frame u + 3"});
    list.push_back({pinned(1, 16, u + 1, 2, u + 1), 2 * u + 25 + kPopToStore,
                    "link 1, crossing u + 1, frame u + 1"});

    for (const Expected& item : list)
        plan.hits.push_back(item.hit);
    plan.length = u + 200;
    Run run = stimulus::execute(plan);
    check_expected(context, run, list, "sections 7.1, 7.2, lower link first");

    // Order the store sees in the two-link groups
    for (int g : {15, 16}) {
        int64_t later = inserted_at(run, g, 31, 1, t + 2), earlier = inserted_at(run, g, 32, 0, t);
        if (context.check(later >= 0 && earlier >= 0 && later < earlier,
                          "group " + std::to_string(g) + " stores the hit of crossing t + 2 before the last hit "
                          "of crossing t"))
            context.note("group " + std::to_string(g) + ": crossing t + 2 is in the store when a hit of crossing "
                         "t is inserted, where section 8.1 allows one crossing (design review T1)");
    }
    for (int g : {7, 8}) {
        int64_t later = inserted_at(run, g, 16, 1, u + 1), earlier = inserted_at(run, g, 15, 0, u);
        context.check(later >= 0 && earlier >= 0 && later < earlier,
                      "group " + std::to_string(g) + " stores the hit of crossing u + 1 before the fourth hit of "
                      "crossing u (section 8.1, review S5)");
    }
    compare_insertions(context, run, "two-link order");
    stimulus::compare_counters(context, run, "two-link order");
}

// ----------------------------------------------------------------------------
// A hit of frame t + 4 is stored after crossing t - 16 has aged out
// ----------------------------------------------------------------------------

namespace {

// First four-layer entry with every cell in j = 0 to 3 from j of layer 0
struct Shape {
    int entry = -1;
    std::array<int, 4> j {{0, 0, 0, 0}};
};

Shape four_layer_shape()
{
    const auto& list = reference::entries();
    for (size_t index = 0; index < list.size(); ++index) {
        const reference::Entry& entry = list[index];
        if (!entry.four)
            continue;
        int low = *std::min_element(entry.offset.begin(), entry.offset.end());
        int high = *std::max_element(entry.offset.begin(), entry.offset.end());
        if (high - low > 3)
            continue;
        Shape shape;
        shape.entry = int(index);
        for (int layer = 0; layer < 4; ++layer)
            shape.j[size_t(layer)] = entry.offset[size_t(layer)] - low;
        return shape;
    }
    return Shape();
}

bool four_layer_issue(const Run& run, int group, int64_t crossing)
{
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kIssue && record.group == group && record.crossing == crossing &&
            reference::entries()[size_t(record.entry)].four)
            return true;
    return false;
}

}  // namespace

TEST(late_frame_window)
{
    // Four hits in the cells of a four-layer shape of group 2, layer 0 in
    // crossing n and layer 3 in crossing n + 16 (section 11, latest hit of
    // bin n). Link 0 is busy from frame n + 12: five hits of crossing n + 12
    // and one each of n + 13 to n + 15 in frame h + 4, so the layer 3 hit
    // goes out in frame n + 20.
    Shape shape = four_layer_shape();
    if (!context.check(shape.entry >= 0, "a four-layer shape fits in four cells"))
        return;
    const int group = 2;
    auto cell = [&](int layer) { return 2 * group - 1 + shape.j[size_t(layer)]; };
    const int64_t n = 700;

    auto build = [&](bool backlog, int64_t last_frame) {
        Plan plan;
        plan.config.trace = true;
        plan.length = n + 200;
        plan.hits.push_back(pinned(0, cell(0), n, 1, n));
        plan.hits.push_back(pinned(1, cell(1), n + 5, 3, n + 5));
        plan.hits.push_back(pinned(2, cell(2), n + 10, 5, n + 10));
        plan.hits.push_back(pinned(3, cell(3), n + 16, 6, last_frame));
        if (backlog) {
            const int busy[] = {9, 10, 11, 12, 13};
            for (int k = 0; k < 5; ++k)
                plan.hits.push_back(pinned(0, busy[k], n + 12, k, n + 12 + k));
            plan.hits.push_back(pinned(0, 14, n + 13, 7, n + 17));
            plan.hits.push_back(pinned(0, 15, n + 14, 7, n + 18));
            plan.hits.push_back(pinned(1, 9, n + 15, 7, n + 19));
        }
        return stimulus::execute(plan);
    };

    // Frame n + 20 is taken in phase 1 of n + 28 and leaves its FIFO last, in
    // cycle 2n + 57, so it is stored at phase 0 of n + 30, after the slot of
    // crossing n was invalidated (sections 7.1, 8.1)
    Run late = build(true, n + 20);
    context.check(cases::carries_hit(late, 0, n + 20), "the layer 3 hit goes out in frame n + 20");
    int64_t stored = inserted_at(late, group, cell(3), 3, n + 16);
    context.equal(stored, 2 * (n + 30), "layer 3 hit of frame n + 20 stored at phase 0 of n + 30 (sections 7.1, "
                                        "7.2, 8.1)");
    context.check(!four_layer_issue(late, group, n + 16),
                  "no four-layer job from the hit of frame n + 20, its partner of crossing n aged out at phase 0 "
                  "of n + 30 (section 8.1, design review T2)");
    compare_insertions(context, late, "frame n + 20");
    stimulus::compare_counters(context, late, "frame n + 20");

    // Sent in its own crossing the same hit is stored at phase 0 of n + 29
    // and forms the four-layer job
    Run prompt = build(false, n + 16);
    context.equal(inserted_at(prompt, group, cell(3), 3, n + 16), 2 * (n + 29),
                  "layer 3 hit of frame n + 16 stored at phase 0 of n + 29");
    context.check(four_layer_issue(prompt, group, n + 16), "four-layer job from the hit of frame n + 16, its "
                                                           "partner of crossing n still stored");
    compare_insertions(context, prompt, "frame n + 16");
}

// ----------------------------------------------------------------------------
// Issue deadline of a hit that comes in frame t + 4
// ----------------------------------------------------------------------------

TEST(late_frame_deadline)
{
    // The three partners of a four-layer shape in group 2, their jobs done
    // by 2t + 20, then its layer 3 hit of crossing t, sent in frame t + 4 or
    // in frame t
    Shape shape = four_layer_shape();
    if (!context.check(shape.entry >= 0, "a four-layer shape fits in four cells"))
        return;
    const int group = 2;
    auto cell = [&](int layer) { return 2 * group - 1 + shape.j[size_t(layer)]; };
    const int64_t t = 700;
    auto build = [&](int64_t last_frame) {
        Plan plan;
        plan.config.trace = true;
        plan.length = t + 200;
        plan.hits.push_back(pinned(0, cell(0), t - 9, 2, t - 9));
        plan.hits.push_back(pinned(1, cell(1), t - 7, 4, t - 7));
        plan.hits.push_back(pinned(2, cell(2), t - 5, 6, t - 5));
        plan.hits.push_back(pinned(3, cell(3), t, 1, last_frame));
        return stimulus::execute(plan);
    };

    struct Variant {
        int64_t frame;
        int64_t stored;        // insertion cycle by sections 7.1, 7.2 and 8.2
        std::string name;
    };
    for (const Variant& variant : {Variant{t + 4, 2 * t + 28, "frame t + 4"}, Variant{t, 2 * t + 26, "frame t"}}) {
        Run run = build(variant.frame);
        context.equal(inserted_at(run, group, cell(3), 3, t), variant.stored,
                      variant.name + ": layer 3 hit stored (sections 7.1, 7.2, 8.2)");

        // Job starts from the cycle after the insertion up to 2(t + 12) + 8
        int64_t first = -1, last = -1, starts = 0, formed = 0;
        for (const dtbx::TraceRecord& record : run.output.trace) {
            if (record.group != group || record.crossing != t || record.layer != 3)
                continue;
            if (record.kind == dtbx::TraceRecord::kPop)
                formed = record.jobs;
            if (record.kind != dtbx::TraceRecord::kIssue)
                continue;
            int64_t start = record.cycle - reference::entries()[size_t(record.entry)].lateralities + 1;
            first = first < 0 ? start : std::min(first, start);
            last = std::max(last, start);
            ++starts;
        }
        context.equal(first, variant.stored + 1, variant.name + ": first job starts the cycle after the insertion "
                                                                "(section 8.2)");
        context.check(last <= 2 * (t + reference::kRelease) + 8,
                      variant.name + ": last job start " + std::to_string(last) + " at or before the deadline " +
                          std::to_string(2 * (t + reference::kRelease) + 8) + " (section 8.2)");
        context.check(formed > starts ? run.output.engines[group].cut >= 1 : true,
                      variant.name + ": jobs left at the deadline are cut and counted (section 8.2)");
        context.note(variant.name + ": " + std::to_string(starts) + " of " + std::to_string(formed) +
                     " jobs started, from cycle 2t + " + std::to_string(first - 2 * t));
        compare_insertions(context, run, variant.name);
        stimulus::compare_counters(context, run, variant.name);
        stimulus::compare_applications(context, run, variant.name);
    }
}

// ----------------------------------------------------------------------------
// Resync clear with hits in both parts, the FIFO and the two registers
// ----------------------------------------------------------------------------

TEST(resync_release_stages)
{
    Plan plan;
    plan.config.trace = true;
    const int64_t c0 = plan.orbit + reference::kOrbit;
    plan.resyncs = {c0 - 100};
    plan.length = c0 + 200;

    // Where each hit is at the clear at phase 0 of C0, and its insertion by
    // sections 7.1, 7.2 and 14.3 with the clear of section 17.5
    const int64_t never = -1;
    std::vector<Expected> list = {
        {pinned(0, 0, c0 - 14, 1, c0 - 14), 2 * c0 - 2, "crossing C0 - 14, stored before the clear"},
        {pinned(0, 2, c0 - 13, 2, c0 - 13), never, "crossing C0 - 13, in the hit queue"},
        {pinned(0, 4, c0 - 13, 3, c0 - 12), never, "crossing C0 - 13, in the port register"},
        {pinned(0, 6, c0 - 13, 4, c0 - 9), never, "crossing C0 - 13, frame C0 - 9, in the transport register"},
        {pinned(0, 8, c0 - 12, 5, c0 - 11), never, "crossing C0 - 12, early part, in the release FIFO"},
        {pinned(0, 10, c0 - 12, 6, c0 - 10), never, "crossing C0 - 12, early part, in the release FIFO"},
        {pinned(1, 20, c0 - 12, 1, c0 - 12), never, "link 1, crossing C0 - 12, early part, in the transport "
                                                     "register"},
        {pinned(0, 12, c0 - 12, 7, c0 - 8), never, "crossing C0 - 12, late part in phase 1 of C0"},
        {pinned(0, 14, c0 - 11, 0, c0 - 7), never, "crossing C0 - 11, early part in phase 1 of C0"},
        {pinned(0, 7, c0 - 1, 2, c0 - 1), never, "crossing C0 - 1, early part in phase 1 of C0 + 10"},
        {pinned(0, 1, c0 - 1, 3, c0 + 3), never, "crossing C0 - 1, late part in phase 1 of C0 + 11"},
        {pinned(0, 3, c0, 4, c0), 2 * c0 + 23 + kPopToStore, "crossing C0, early part"},
        {pinned(0, 5, c0, 5, c0 + 4), 2 * c0 + 25 + kPopToStore, "crossing C0, late part"},
        {pinned(1, 22, c0 + 1, 6, c0 + 1), 2 * c0 + 25 + kPopToStore, "link 1, crossing C0 + 1, early part"},
    };
    for (const Expected& item : list)
        plan.hits.push_back(item.hit);
    Run run = stimulus::execute(plan);

    for (const Expected& item : list)
        context.check(cases::carries_hit(run, item.hit.cell / 16, item.hit.frame), item.name + " is sent");
    check_expected(context, run, list, "sections 7.1, 14.3, 17.5");
    int64_t after = 0;
    for (const Insertion& item : insertions(run))
        if (item.crossing < c0 && item.cycle >= 2 * c0)
            ++after;
    context.equal(after, int64_t(0), "hits of crossings before C0 stored after the clear (section 14.3)");
    compare_insertions(context, run, "resync");
}

// ----------------------------------------------------------------------------
// First crossings after the count start
// ----------------------------------------------------------------------------

TEST(release_count_start)
{
    // Frames before S are drained, crossings before S are never released,
    // and crossing S is released from frames S to S + 4 as usual
    Plan plan;
    plan.config.trace = true;
    const int64_t s = plan.orbit + reference::kOrbit;
    plan.sync = s;
    plan.length = s + 200;
    const int64_t never = -1;
    std::vector<Expected> list = {
        {pinned(0, 0, s - 3, 1, s - 1), never, "crossing S - 3, drained frame S - 1"},
        {pinned(0, 2, s - 1, 2, s), never, "crossing S - 1, frame S, early part in phase 1 of S + 10"},
        {pinned(0, 4, s - 1, 3, s + 1), never, "crossing S - 1, frame S + 1"},
        {pinned(0, 6, s - 2, 4, s + 2), never, "crossing S - 2, frame S + 2, late part in phase 1 of S + 10"},
        {pinned(0, 8, s - 1, 5, s + 3), never, "crossing S - 1, frame S + 3, late part ahead of crossing S"},
        {pinned(0, 10, s, 6, s + 4), 2 * s + 25 + kPopToStore, "crossing S, frame S + 4, late part"},
        {pinned(1, 17, s, 1, s), 2 * s + 23 + kPopToStore, "link 1, crossing S, frame S"},
        {pinned(1, 19, s, 2, s + 1), 2 * s + 24 + kPopToStore, "link 1, crossing S, frame S + 1"},
    };
    for (const Expected& item : list)
        plan.hits.push_back(item.hit);
    Run run = stimulus::execute(plan);

    for (const Expected& item : list)
        context.check(cases::carries_hit(run, item.hit.cell / 16, item.hit.frame), item.name + " is sent");
    check_expected(context, run, list, "sections 7.1, 14.2");
    compare_insertions(context, run, "count start");
}

// ----------------------------------------------------------------------------
// A front end that sends a later crossing first
// ----------------------------------------------------------------------------

TEST(release_out_of_order)
{
    // Link 0 sends crossing t + 1 in frame t + 1 and crossing t in frame
    // t + 4. In phase 1 of t + 12 the late part of t enters ahead of the
    // early part of t + 1, so the hit of frame t + 1 leaves in cycle 2t + 26.
    // A single-stage release at phase 0 of t + 13 would store it in 2t + 28
    // (design review T5).
    Plan plan;
    plan.config.trace = true;
    const int64_t t = 700;
    plan.length = t + 200;
    std::vector<Expected> list = {
        {pinned(0, 7, t, 3, t + 4), 2 * t + 25 + kPopToStore, "crossing t, frame t + 4"},
        {pinned(0, 3, t + 1, 2, t + 1), 2 * t + 26 + kPopToStore, "crossing t + 1, frame t + 1"},
    };
    for (const Expected& item : list)
        plan.hits.push_back(item.hit);
    Run run = stimulus::execute(plan);
    check_expected(context, run, list, "section 7.1, late part ahead of the early part of t + 1");
    if (inserted_at(run, 2, 3, 0, t + 1) == 2 * t + 29)
        context.note("the hit of frame t + 1 is stored a cycle after a single-stage release would store it, "
                     "against the statement of section 7.1 (design review T5)");
    compare_insertions(context, run, "out of order");
}

// ----------------------------------------------------------------------------
// WIRE_ENABLE write against the early part of a crossing
// ----------------------------------------------------------------------------

TEST(wire_enable_early_part)
{
    // The write clears channel 5 of link 0 (layer 0, cell 5) and takes effect
    // at phase 0 of X. A hit takes the enable bit in force as its frame f is
    // read, in phase 1 of f + 7 (section 7.1), so frames up to X - 8 keep the
    // old value in either part of the release and frames from X - 7 on are
    // masked (design review T4).
    Plan plan;
    plan.config.trace = true;
    const int64_t x = 1000;
    const int channel = 5;
    plan.length = x + 200;
    plan.config.writes.push_back({x, 0x0100, ~(1u << channel)});
    const int64_t never = -1;
    std::vector<Expected> list = {
        {pinned(0, 5, x - 13, 1, x - 9), 2 * x - 1 + kPopToStore, "crossing X - 13, frame X - 9, late part taken in "
                                                                  "phase 1 of X - 1"},
        {pinned(0, 5, x - 12, 2, x - 12), 2 * x + kPopToStore, "crossing X - 12, frame X - 12, early part taken "
                                                               "in phase 1 of X - 1"},
        {pinned(0, 5, x - 12, 3, x - 8), 2 * x + 1 + kPopToStore, "crossing X - 12, frame X - 8, read in phase 1 of "
                                                                  "X - 1, late part taken in phase 1 of X"},
        {pinned(0, 5, x - 11, 4, x - 11), 2 * x + 2 + kPopToStore, "crossing X - 11, frame X - 11, early part "
                                                                   "taken in phase 1 of X"},
        {pinned(0, 5, x - 7, 5, x - 7), never, "crossing X - 7, frame X - 7, read in phase 1 of X"},
        {pinned(0, 5, x - 9, 6, x - 6), never, "crossing X - 9, frame X - 6, read in phase 1 of X + 1"},
    };
    for (const Expected& item : list)
        plan.hits.push_back(item.hit);
    Run run = stimulus::execute(plan);

    for (const Expected& item : list)
        context.check(cases::carries_hit(run, 0, item.hit.frame), item.name + " is sent");
    context.equal(run.output.links[0].masked, int64_t(2),
                  "hits masked, those of frames X - 7 and later (section 7.1, design review T4)");
    for (const Expected& item : list)
        for (int g : groups_of(item.hit.cell)) {
            int64_t got = -1;
            for (const Insertion& insertion : insertions(run))
                if (insertion.group == g && insertion.crossing == item.hit.time / 8 &&
                    insertion.cycle == item.cycle)
                    got = insertion.cycle;
            if (item.cycle >= 0)
                context.equal(got, item.cycle, item.name + ", group " + std::to_string(g) + ": stored with the old "
                                                                                           "mask");
        }
    int64_t masked_stored = 0;
    for (const Insertion& insertion : insertions(run))
        if (insertion.crossing == x - 7 || insertion.crossing == x - 9)
            ++masked_stored;
    context.equal(masked_stored, int64_t(0), "hits of frames read from phase 1 of X on stored");
}
