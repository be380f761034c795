// ============================================================================
// test_store.cpp  One-slot hit store, ageing and reuse
// ============================================================================

#include <string>
#include <vector>

#include "cases.h"
#include "harness.h"
#include "reference.h"
#include "stimulus.h"

using stimulus::Plan;
using stimulus::Run;

namespace {

// Groups that hold a cell, lower first
std::vector<int> groups_of(int cell)
{
    std::vector<int> list;
    int high = (cell + 1) / 2;
    if (high - 1 >= 0)
        list.push_back(high - 1);
    if (high < reference::kGroups)
        list.push_back(high);
    return list;
}

const dtbx::TraceRecord* model_pop(const Run& run, int group, int layer, int64_t crossing)
{
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kPop && record.group == group && record.layer == layer &&
            record.crossing == crossing)
            return &record;
    return nullptr;
}

const reference::Pop* rules_pop(const Run& run, int group, int layer, int64_t crossing)
{
    for (const reference::Pop& pop : run.predicted.pops)
        if (pop.group == group && pop.layer == layer && pop.crossing + run.sync == crossing)
            return &pop;
    return nullptr;
}

// Pop of one hit in the model and by the rules, a negative value unchecked
void check_pop(harness::Context& context, const Run& run, int group, int layer, int64_t crossing, int64_t cycle,
               int jobs, int parity, const std::string& label)
{
    std::string where = label + ", group " + std::to_string(group) + ", layer " + std::to_string(layer) +
                        " hit of crossing index " + std::to_string(crossing);
    const dtbx::TraceRecord* model = model_pop(run, group, layer, crossing);
    const reference::Pop* rules = rules_pop(run, group, layer, crossing);
    if (!context.check(model != nullptr, where + ": pop in the model trace") ||
        !context.check(rules != nullptr, where + ": pop by the rules"))
        return;
    if (cycle >= 0) {
        context.equal(model->cycle, cycle, where + ": insertion cycle in the model (sections 8.1, 8.2)");
        context.equal(rules->cycle + 2 * run.sync, cycle, where + ": insertion cycle by the rules");
    }
    if (jobs >= 0) {
        context.equal(model->jobs, jobs, where + ": jobs formed in the model (sections 8.1, 8.3)");
        context.equal(rules->jobs, jobs, where + ": jobs formed by the rules");
    }
    if (parity >= 0) {
        context.equal(model->slot, parity, where + ": slot parity after the write in the model (section 8.1)");
        context.equal(rules->parity, parity, where + ": slot parity after the write by the rules");
    }
}

int64_t displaced(const Run& run, int group, bool model)
{
    return model ? run.output.engines[size_t(group)].displaced : run.predicted.engines[size_t(group)].displaced;
}

}  // namespace

// ----------------------------------------------------------------------------
// Pairing window at the store's ageing edge
// ----------------------------------------------------------------------------

TEST(ageing_window_edge)
{
    // Shape entry 13 (layers 0, 2, 3 at offsets 0 - 1 0) in cells 21 and 22
    // of link 1. A layer 0 partner of crossing t - back and a layer 3 partner
    // of t - 1 in cell 21, then the new layer 2 hit of crossing t in cell 22,
    // which no other entry can use. Hits of crossing t in cell 30 of the
    // same link go out in earlier frames, so each delays the new hit's
    // release, and its insertion, by one cycle.
    struct Case {
        int back;
        int delay;
        int jobs;
    };
    const std::vector<Case> list = {
        {16, 0, 1},   // earliest insertion, phase 0 of t + 13, holds t - 16
        {17, 0, 0},   // t - 17 aged at phase 0 of t + 13, before the insertion
        {16, 1, 1},   // phase 1 of t + 13, still t - 16 to t
        {16, 2, 0},   // phase 0 of t + 14, window t - 15 to t
        {15, 2, 1},
        {15, 4, 0},   // phase 0 of t + 15, window t - 14 to t
    };
    const int cell = 21;
    for (const Case& item : list) {
        const int64_t t = 620;
        Plan plan;
        plan.length = t + 120;
        plan.config.trace = true;
        plan.hits.push_back({0, cell, 8 * (t - item.back) + 3});
        plan.hits.push_back({3, cell, 8 * (t - 1) + 5});
        for (int k = 0; k < item.delay; ++k)
            plan.hits.push_back({k % 4, 30, 8 * t + k % 2});
        plan.hits.push_back({2, cell + 1, 8 * t + 6});
        Run run = stimulus::execute(plan);

        std::string label = "partner " + std::to_string(item.back) + " crossings before, " +
                            std::to_string(item.delay) + " hits ahead";
        context.equal(run.unsent, int64_t(0), label + ": hits the front end could not send");
        for (int group : groups_of(cell + 1))
            check_pop(context, run, group, 2, t, 2 * t + 26 + item.delay, item.jobs, -1, label);
        stimulus::compare(context, run, t - 40, t + 40, label);
        stimulus::compare_counters(context, run, label);
        stimulus::compare_applications(context, run, label);
    }
}

// ----------------------------------------------------------------------------
// A slot reused inside the window, with its displacement count
// ----------------------------------------------------------------------------

TEST(slot_reuse_window)
{
    // A 0 degree track at x0 = 10.25 half cells has layers 0 and 2 in
    // crossing n + 4 and layers 1 and 3 in crossing n + 11, all in cell 5
    // (groups 2 and 3). A second layer 0 hit in cell 5 is placed at several
    // crossings. Inside the window it displaces the track's hit and flips
    // the parity back to 0, and a track hit inserted after it pairs with it.
    struct Case {
        std::string name;
        int offset;          // second hit's crossing from n
        int displaced;       // per group of cell 5
        bool before_last;    // inserted before the track's last hit
    };
    const std::vector<Case> list = {
        {"second hit before the last track hit", 6, 1, true},
        {"second hit after the last track hit", 13, 1, false},
        {"second hit 16 crossings after the first", 20, 1, false},
        {"second hit 17 crossings after the first", 21, 0, false},
        {"second hit long after the first aged", 40, 0, false},
    };
    const int cell = 5;
    for (const Case& item : list) {
        const int64_t n = 600;
        Plan plan;
        plan.length = n + 150;
        plan.config.trace = true;
        stimulus::TrackHits track = cases::place(plan, 10.25, 0.0, n);
        bool shape = true;
        for (int layer = 0; layer < 4; ++layer)
            shape = shape && track.crossing[size_t(layer)].cell == cell;
        int64_t first = track.time[0] / 8;
        int64_t last = track.time[1] / 8;
        if (!context.check(shape && first == n + 4 && track.time[2] / 8 == first && track.time[3] / 8 == last &&
                               last == n + 11,
                           item.name + ": track in cell 5, layers 0 and 2 at n + 4, 1 and 3 at n + 11"))
            return;
        int64_t second = n + item.offset;
        plan.hits.push_back({0, cell, 8 * second + 2});
        Run run = stimulus::execute(plan);
        context.equal(run.unsent, int64_t(0), item.name + ": hits the front end could not send");

        for (int group : groups_of(cell)) {
            std::string where = item.name + ", group " + std::to_string(group);
            context.equal(displaced(run, group, true), int64_t(item.displaced),
                          where + ": displacements in the model (section 8.1)");
            context.equal(displaced(run, group, false), int64_t(item.displaced),
                          where + ": displacements by the rules");

            // Parity of cell 5 in layer 0: 1 after the track's hit, 0 after
            // the second hit, whether or not the first had aged
            check_pop(context, run, group, 0, first, -1, -1, 1, item.name);
            const dtbx::TraceRecord* model = model_pop(run, group, 0, second);
            if (context.check(model != nullptr, where + ": second hit popped in the model"))
                context.equal(model->slot, 0, where + ": parity after the second write in the model (section 8.1)");

            // The four-layer job of the track's last hit takes the hit that
            // holds the slot when it forms
            int four = 0;
            for (const reference::Issue& issue : run.predicted.issues) {
                if (issue.group != group || issue.entry >= 8 || issue.crossing + run.sync != last)
                    continue;
                ++four;
                context.equal(issue.parity[0], item.before_last ? 0 : 1,
                              where + ": layer 0 parity in the last hit's four-layer job by the rules (8.1, 8.3)");
            }
            context.equal(four, 1, where + ": four-layer jobs of the track's last hit by the rules");
        }
        if (!item.before_last)
            context.equal(cases::quality(run, n), 2, item.name + ": four-layer primitive at the track's crossing");
        stimulus::compare(context, run, n - 20, n + 60, item.name);
        stimulus::compare_counters(context, run, item.name);
        stimulus::compare_applications(context, run, item.name);
    }
}
