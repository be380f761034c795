// ============================================================================
// test_review.cpp  Rules behind the design-review faults
// ============================================================================

#include <algorithm>
#include <cmath>
#include <map>
#include <random>
#include <set>
#include <string>

#include "cases.h"
#include "harness.h"
#include "reference.h"
#include "stimulus.h"

using cases::place;
using stimulus::Plan;
using stimulus::Run;

namespace {

std::array<int64_t, 4> crossings_of(const stimulus::TrackHits& track)
{
    std::array<int64_t, 4> result {};
    for (int layer = 0; layer < 4; ++layer)
        result[size_t(layer)] = track.time[size_t(layer)] / 8;
    return result;
}

bool one_group(const stimulus::TrackHits& track)
{
    int low = 100, high = -1;
    for (const auto& crossing : track.crossing) {
        low = std::min(low, crossing.cell);
        high = std::max(high, crossing.cell);
    }
    return high - low <= 2;
}

}  // namespace

// ----------------------------------------------------------------------------
// Hits of one crossing are combined with each other
// ----------------------------------------------------------------------------

TEST(same_crossing_hits)
{
    Plan plan;
    struct Case {
        std::string name;
        int64_t index;
        stimulus::TrackHits track;
    };
    std::vector<Case> list;

    // Layers 0 and 2 in crossing n + 4, layers 1 and 3 in crossing n + 11
    int64_t index = 600;
    list.push_back({"0 degree track, layers 0, 2 and 1, 3 in two crossings", index, place(plan, 10.25, 0.0, index)});
    auto c = crossings_of(list.back().track);
    context.check(c[0] == c[2] && c[1] == c[3] && c[0] != c[1], "first case puts layers 0, 2 and 1, 3 in two crossings");

    // All four hits in one crossing, from links 0 and 1
    index += 64;
    list.push_back({"all four hits in one crossing from two links", index, place(plan, 31.5, 0.0, index)});
    c = crossings_of(list.back().track);
    context.check(c[0] == c[1] && c[1] == c[2] && c[2] == c[3], "second case puts all hits in one crossing");
    context.check(list.back().track.crossing[0].cell / 16 != list.back().track.crossing[1].cell / 16,
                  "second case uses two links");

    // Three hits in one crossing, found on a grid
    bool found = false;
    for (double angle = 1.0; angle <= 30.0 && !found; angle += 0.25)
        for (double x0 = 20.0; x0 < 22.0 && !found; x0 += 0.01) {
            stimulus::TrackHits track = stimulus::exact_track(x0, angle, 4);
            auto t = crossings_of(track);
            std::map<int64_t, int> count;
            for (int64_t value : t)
                ++count[value];
            int most = 0;
            for (auto& [value, n] : count)
                most = std::max(most, n);
            if (most == 3 && one_group(track)) {
                index += 64;
                list.push_back({"three hits in one crossing, angle " + std::to_string(angle), index,
                                place(plan, x0, angle, index)});
                found = true;
            }
        }
    context.check(found, "a track with three hits in one crossing was found");

    plan.length = index + 200;
    plan.config.trace = true;
    Run run = stimulus::execute(plan);
    for (const Case& item : list) {
        stimulus::compare(context, run, item.index - 20, item.index + 20, item.name);

        // Some group pops all four hits one at a time and issues the four-layer job
        auto c = crossings_of(item.track);
        int64_t first = *std::min_element(c.begin(), c.end()), last = *std::max_element(c.begin(), c.end());
        std::map<int, std::set<int>> layers;
        std::set<int> four;
        for (const dtbx::TraceRecord& record : run.output.trace) {
            if (record.crossing < first || record.crossing > last)
                continue;
            if (record.kind == dtbx::TraceRecord::kPop)
                layers[record.group].insert(record.layer);
            if (record.kind == dtbx::TraceRecord::kIssue && record.entry < 8 && record.crossing == last)
                four.insert(record.group);
        }
        int complete = 0;
        for (const auto& [group, popped] : layers)
            if (popped.size() == 4 && four.count(group))
                ++complete;
        context.check(complete >= 1, item.name + ": a group popped the four hits and issued a four-layer job "
                                                 "(sections 8.2, 8.3)");
        context.equal(cases::quality(run, item.index), 2,
                      item.name + ": four-layer primitive at its crossing index " + std::to_string(item.index) +
                          " (sections 8.2, 8.4, hits of one crossing inserted one at a time)");
    }
}

// ----------------------------------------------------------------------------
// Two hits released together create five jobs that all issue in time
// ----------------------------------------------------------------------------

TEST(five_job_burst)
{
    Plan plan;
    plan.config.trace = true;
    struct Case {
        std::string name;
        int64_t index;
        stimulus::TrackHits track;
    };
    std::vector<Case> list;

    int64_t index = 600;
    list.push_back({"0 degree track near the wires of layers 1 and 3", index, place(plan, 10.9, 0.0, index)});

    // Last two hits from two links in one crossing
    bool found = false;
    for (double angle = -10.0; angle <= 10.0 && !found; angle += 0.25)
        for (double x0 = 30.0; x0 < 33.0 && !found; x0 += 0.01) {
            stimulus::TrackHits track = stimulus::exact_track(x0, angle, 4);
            std::array<int, 4> order {{0, 1, 2, 3}};
            std::sort(order.begin(), order.end(),
                      [&](int a, int b) { return track.time[size_t(a)] < track.time[size_t(b)]; });
            auto t = crossings_of(track);
            int last = order[3], next = order[2];
            bool together = t[size_t(last)] == t[size_t(next)] && t[size_t(order[1])] < t[size_t(next)];
            bool links = track.crossing[size_t(last)].cell / 16 != track.crossing[size_t(next)].cell / 16;
            if (together && links && one_group(track)) {
                index += 64;
                list.push_back({"last two hits from two links, angle " + std::to_string(angle) + ", x0 " +
                                    std::to_string(x0),
                                index, place(plan, x0, angle, index)});
                found = true;
            }
        }
    context.check(found, "a track with its last two hits on two links in one crossing was found");
    auto c = crossings_of(list[0].track);
    context.check(c[0] == c[2] && c[1] == c[3] && c[0] > c[1], "first case releases layers 0 and 2 together, last");

    plan.length = index + 200;
    Run run = stimulus::execute(plan);

    for (const Case& item : list) {
        stimulus::compare(context, run, item.index - 20, item.index + 20, item.name);
        context.equal(cases::quality(run, item.index), 2, item.name + ": four-layer primitive at its crossing");

        // Jobs formed by the last two pops of every group that holds the whole track
        std::map<int, std::vector<int>> jobs;
        for (const dtbx::TraceRecord& record : run.output.trace)
            if (record.kind == dtbx::TraceRecord::kPop && record.crossing >= item.index &&
                record.crossing <= item.index + 17)
                jobs[record.group].push_back(record.jobs);
        int groups = 0;
        for (const auto& [group, list_of_jobs] : jobs) {
            if (list_of_jobs.size() != 4)
                continue;
            ++groups;
            context.equal(list_of_jobs[2] + list_of_jobs[3], 5,
                          item.name + ": jobs of the last two hits in group " + std::to_string(group) +
                              " (section 8.3)");
        }
        context.check(groups >= 1, item.name + ": some group received all four hits");
        context.note(item.name + ": " + std::to_string(groups) + " groups did the five-job burst");
    }

    // Every job started by its hit's deadline, none cut. A started job runs
    // on to its last laterality, whose cycle the issue record carries.
    int64_t late = 0, cut = 0;
    for (const dtbx::TraceRecord& record : run.output.trace) {
        if (record.kind == dtbx::TraceRecord::kCut && ++cut <= 4)
            context.note("cycle " + std::to_string(record.cycle) + ": group " + std::to_string(record.group) +
                         " cuts " + std::to_string(record.jobs) + " jobs of the layer " + std::to_string(record.layer) +
                         " hit of crossing index " + std::to_string(record.crossing) + ", last start " +
                         std::to_string(2 * (record.crossing + 12) + 8));
        if (record.kind != dtbx::TraceRecord::kIssue)
            continue;
        int64_t start = record.cycle - (reference::entries()[size_t(record.entry)].lateralities - 1);
        int64_t deadline = 2 * (record.crossing + 12) + 8;
        if (start > deadline && ++late <= 3)
            context.fail("job of entry " + std::to_string(record.entry) + " issued in cycles " +
                         std::to_string(start) + " to " + std::to_string(record.cycle) + ", its hit's last start is " +
                         std::to_string(deadline) + " (sections 8.2, 8.7)");
    }
    context.equal(late, int64_t(0), "jobs issued after their deadline");
    context.equal(cut, int64_t(0), "hits whose jobs were cut");
    int64_t counted = 0;
    for (const auto& engine : run.output.engines)
        counted += engine.cut;
    context.equal(counted, int64_t(0), "cut counters of all engines");
    int64_t predicted = 0;
    for (const auto& engine : run.predicted.engines)
        predicted += engine.cut;
    context.equal(predicted, int64_t(0), "cuts by the rules");
}

// ----------------------------------------------------------------------------
// Lane code at wrong bit offsets, orbit frame and full rate
// ----------------------------------------------------------------------------

TEST(lane_code_offsets)
{
    std::mt19937 random(5);
    const int frames = reference::kOrbit + 64;
    int64_t worst_run = 0;
    double worst_mean = 0.0;
    for (int kind = 0; kind < 3; ++kind) {
        const char* names[3] = {"idle frames", "hit frames", "mixed frames"};
        std::array<std::vector<uint8_t>, 4> lanes;
        for (int k = 0; k < frames; ++k) {
            int where = k % reference::kOrbit;
            bool valid = kind == 1 || (kind == 2 && (random() & 1));
            uint32_t payload = valid ? reference::hit_word(int(random() % 4), int(random() % 16),
                                                           int(random() % reference::kOrbit), int(random() % 8))
                                     : 0;
            auto bytes = dtbx::encode_lanes(valid, where == 0, payload, where);
            for (int lane = 0; lane < 4; ++lane)
                lanes[size_t(lane)].push_back(bytes[size_t(lane)]);
        }
        for (int lane = 0; lane < 4; ++lane) {
            const auto& stream = lanes[size_t(lane)];
            auto bit = [&](int64_t position) { return (stream[size_t(position / 8)] >> (7 - position % 8)) & 1; };
            for (int offset = 0; offset < 8; ++offset) {
                std::vector<int> valid(size_t(frames - 1));
                for (int k = 0; k + 1 < frames; ++k) {
                    int pair = bit(8 * k + offset) << 1 | bit(8 * k + offset + 1);
                    valid[size_t(k)] = pair == 1 || pair == 2;
                }
                std::string name = std::string(names[kind]) + ", lane " + std::to_string(lane) + ", offset " +
                                   std::to_string(offset);
                if (offset == 0) {
                    context.equal(int(std::count(valid.begin(), valid.end(), 0)), 0,
                                  name + ": invalid headers at the true offset");
                    continue;
                }

                // Frames until the first invalid header, from every starting frame
                int64_t total = 0, starts = 0, longest = 0, run_length = 0;
                for (int k = int(valid.size()) - 1; k >= 0; --k) {
                    run_length = valid[size_t(k)] ? run_length + 1 : 0;
                    longest = std::max(longest, run_length);
                    if (k < reference::kOrbit) {
                        total += run_length + 1;
                        ++starts;
                    }
                }
                double mean = double(total) / double(starts);
                worst_run = std::max(worst_run, longest);
                worst_mean = std::max(worst_mean, mean);
                context.check(longest < 64, name + ": " + std::to_string(longest) +
                                                " valid headers in a row would lock a wrong offset (section 3.4)");
                context.check(mean <= 2.5, name + ": a wrong offset is left after " + std::to_string(mean) +
                                               " frames on average, expected about 2 (section 3.4)");
            }
        }
    }

    context.note("wrong offsets: longest run of valid headers " + std::to_string(worst_run) +
                 ", largest mean frames to leave " + std::to_string(worst_mean));

    // A hit in every frame over three orbits, orbit frames included
    Plan plan;
    plan.length = plan.orbit + 3 * reference::kOrbit + 700;
    plan.predict = false;
    for (int64_t index = 0; index < plan.length; ++index)
        for (int link = 0; link < 3; ++link) {
            int64_t k = index + 7 * link;
            plan.hits.push_back({int(k % 4), 16 * link + int((k / 4) % 16), 8 * index + k % 8});
        }
    std::vector<int64_t> boundaries;
    for (int k = 1; k <= 3; ++k) {
        int64_t boundary = plan.orbit + k * reference::kOrbit;
        boundaries.push_back(boundary);
        plan.accepts.push_back(boundary - 5 + 500);
    }
    Run run = stimulus::execute(plan);
    context.equal(run.unsent, int64_t(0), "full-rate hits the front end could not send");
    for (int link = 0; link < 3; ++link) {
        int orbit_hits = 0;
        for (int64_t boundary : boundaries)
            orbit_hits += run.frames[size_t(link)][size_t(boundary)].valid ? 1 : 0;
        context.equal(orbit_hits, 3, "link " + std::to_string(link) + " orbit frames that carry a hit");
        const dtbx::LinkCounters& counters = run.output.links[size_t(link)];
        int64_t read = plan.length - plan.sync - reference::kReadDelay;
        std::string name = "full-rate link " + std::to_string(link);
        context.equal(counters.hits, read, name + ": hits read over three orbits (section 3.2)");
        context.equal(counters.late, int64_t(0), name + ": late hits");
        context.equal(counters.bad + counters.missing, int64_t(0), name + ": bad or missing frames");
    }
    context.equal(run.output.events.size(), boundaries.size(), "events at the orbit boundaries");
    for (size_t k = 0; k < run.output.events.size() && k < boundaries.size(); ++k) {
        const auto& words = run.output.events[k].words;
        std::string name = "event around orbit boundary " + std::to_string(boundaries[k]);
        if (!context.check(words.size() > 3, name + ": too short"))
            continue;
        context.equal(int((words[2] >> 16) & 255), 3 * 16, name + ": hits, one per link and crossing");
        for (int link = 0; link < 3; ++link) {
            const stimulus::PlacedHit* hit = nullptr;
            for (const auto& placed : plan.hits)
                if (placed.time / 8 == boundaries[k] && placed.cell / 16 == link)
                    hit = &placed;
            uint32_t word = (uint32_t(link) << 30) |
                            reference::hit_word(hit->layer, hit->cell % 16, 0, int(hit->time % 8));
            context.check(std::count(words.begin(), words.end(), word) == 1,
                          name + ": hit of the orbit frame of link " + std::to_string(link) + " in the event");
        }
    }
}

// ----------------------------------------------------------------------------
// Start-up at the first orbit marker and resynchronization
// ----------------------------------------------------------------------------

TEST(startup_resync)
{
    // Start-up by the decoder rule, with tracks before and after the marker
    Plan plan;
    plan.sync = -1;
    const int64_t marker = plan.orbit + 2 * reference::kOrbit;
    plan.length = marker + 700;
    // Tracks near each other in time sit six cells apart, so they share no group
    int cell = 2;
    for (int64_t index : {marker - 400, marker - 100, marker - 8, marker + 10, marker + 35, marker + 36, marker + 100}) {
        place(plan, 2.0 * cell + 0.3, 0.0, index);
        cell = (cell + 6) % 46;
    }
    Run run = stimulus::execute(plan);

    context.equal(run.output.sync_crossing, marker,
                  "crossing count starts at the first orbit word after two aligned ones (sections 4, 5, 17.5)");
    int64_t start = run.output.sync_crossing >= 0 ? run.output.sync_crossing : marker;
    int64_t wrong = 0;
    const auto idle = reference::encode_lanes(false, false, 0x000008, 0);
    for (int64_t index = 0; index < start && index < plan.length; ++index) {
        const dtbx::OutputFrame& frame = run.output.frames[size_t(index)];
        bool empty = !frame.valid && !frame.orbit && frame.word == 0x000008 && frame.lanes == idle;
        if (!empty && ++wrong <= 3)
            context.fail("output frame " + std::to_string(index) + " before the marker: expected word 000008, flags "
                         "clear, orbit-frame keystream (sections 14.2, 17.5), got valid " + std::to_string(frame.valid) +
                         " orbit " + std::to_string(frame.orbit) + " " + harness::hex(frame.word, 6));
    }
    context.equal(wrong, int64_t(0), "output frames before the marker that are not the empty start-up frame");

    // Periods marker to marker + 39 carry the crossings before the marker
    for (int64_t index = start; index < start + 40; ++index) {
        const dtbx::OutputFrame& frame = run.output.frames[size_t(index)];
        context.check(!frame.valid && (frame.word >> 22) == 0 && ((frame.word >> 3) & 1),
                      "output frame of period " + std::to_string(index) + " = marker + " +
                          std::to_string(index - start) + " carries no primitive and the sync flag (section 14.2, "
                          "Interface Specification section 4.1): got valid " + std::to_string(frame.valid) + " " +
                          stimulus::describe(frame.word));
    }

    // Crossings from the marker on are processed without the sync flag
    int64_t flagged = 0;
    for (int64_t index = start; index < start + 300; ++index) {
        const dtbx::Primitive* primitive = run.primitive(index);
        if (!context.check(primitive != nullptr, "primitive record of crossing index " + std::to_string(index)))
            continue;
        if (primitive->sync_flag && ++flagged <= 3)
            context.fail("crossing index " + std::to_string(index) + " = marker + " + std::to_string(index - start) +
                         " carries the sync flag, expected processed normally (section 14.2)");
    }
    context.equal(flagged, int64_t(0), "crossings from the marker on with the sync flag");
    for (int64_t index : {marker + 10, marker + 35, marker + 36, marker + 100})
        context.equal(cases::quality(run, index), 2, "track at marker + " + std::to_string(index - marker) +
                                                         " gives its primitive");
    context.check(run.primitive(marker - 8) == nullptr, "no primitive record for a crossing before the marker");
    stimulus::compare(context, run, start, start + 300, "after start-up");

    // Resynchronization at the next orbit start
    Plan second;
    second.config.trace = true;
    const int64_t word = second.orbit + reference::kOrbit + 1000;
    const int64_t c0 = second.orbit + 2 * reference::kOrbit;
    second.resyncs = {word, word + 100};
    second.length = c0 + reference::kOrbit + 200;
    std::vector<int64_t> tracks = {c0 - 300, c0 - 37, c0 - 36, c0 - 8, c0 + 5, c0 + 16, c0 + 17, c0 + 80,
                                   c0 + reference::kOrbit - 60};
    cell = 2;
    for (int64_t index : tracks) {
        place(second, 2.0 * cell + 0.3, 0.0, index);
        cell = (cell + 6) % 46;
    }
    Run resync = stimulus::execute(second);

    for (int64_t index = c0 - 60; index <= c0 + 60; ++index) {
        const dtbx::Primitive* primitive = resync.primitive(index);
        if (!context.check(primitive != nullptr, "primitive record of crossing index " + std::to_string(index)))
            continue;
        bool inside = index >= c0 - 36 && index <= c0 + 16;
        std::string rule = "crossing index " + std::to_string(index) + " = C0 " +
                           (index >= c0 ? "+ " : "- ") + std::to_string(std::llabs(index - c0)) +
                           " (section 14.3, window C0 - 36 to C0 + 16)";
        context.equal(int(primitive->sync_flag), inside ? 1 : 0, rule + ": sync flag");
        if (inside)
            context.equal(primitive->quality, 0, rule + ": no primitive");
    }
    for (int64_t index : {c0 - 300, c0 - 37, c0 + 17, c0 + 80, c0 + reference::kOrbit - 60})
        context.equal(cases::quality(resync, index), 2,
                      "track at crossing index " + std::to_string(index) + " outside the window keeps its primitive");
    stimulus::compare(context, resync, c0 - 320, c0 - 37, "before the resync window");
    stimulus::compare(context, resync, c0 + 17, c0 + 120, "after the resync window");
    stimulus::compare(context, resync, c0 + reference::kOrbit - 80, c0 + reference::kOrbit - 40,
                      "one orbit later, second resync word pending with the first");

    // Hits of crossings before C0 are never released after the clear
    int64_t released = 0;
    for (const dtbx::TraceRecord& record : resync.output.trace)
        if (record.kind == dtbx::TraceRecord::kPop && record.crossing < c0 && record.cycle >= 2 * c0)
            ++released;
    context.equal(released, int64_t(0), "hits of crossings before C0 inserted after the clear (section 14.3)");
    context.equal(resync.output.timing.resyncs, int64_t(2), "resync words counted");

    // The clear is at the first orbit start at or after k + 3: a word three
    // crossings before an orbit start clears there, one two crossings before
    // clears an orbit later
    Plan edge;
    const int64_t x = edge.orbit + reference::kOrbit, y = x + reference::kOrbit, z = y + reference::kOrbit;
    edge.resyncs = {x - 3, y - 2};
    edge.length = z + 120;
    cell = 2;
    for (int64_t start : {x, y, z})
        for (int64_t offset : {-40, -8, 5, 20}) {
            place(edge, 2.0 * cell + 0.3, 0.0, start + offset);
            cell = (cell + 6) % 46;
        }
    Run boundary = stimulus::execute(edge);
    struct Start {
        int64_t at;
        bool cleared;
        std::string name;
    };
    for (const Start& start : {Start{x, true, "word at k = C0 - 3, clear at C0"},
                               Start{y, false, "word at k = C0 - 2, no clear at C0"},
                               Start{z, true, "word at k = C0 - 3564 - 2, clear at C0"}}) {
        for (int64_t index = start.at - 60; index <= start.at + 60; ++index) {
            const dtbx::Primitive* primitive = boundary.primitive(index);
            if (!context.check(primitive != nullptr, "primitive record of crossing index " + std::to_string(index)))
                continue;
            bool inside = start.cleared && index >= start.at - 36 && index <= start.at + 16;
            context.equal(int(primitive->sync_flag), inside ? 1 : 0,
                          start.name + ", crossing index " + std::to_string(index) + " = C0 " +
                              (index >= start.at ? "+ " : "- ") + std::to_string(std::llabs(index - start.at)) +
                              ": sync flag (section 14.3, clear at the first orbit start at or after k + 3)");
        }
        for (int64_t offset : {-40, -8, 5, 20}) {
            bool lost = start.cleared && offset >= -36 && offset <= 16;
            context.equal(cases::quality(boundary, start.at + offset), lost ? 0 : 2,
                          start.name + ": track at C0 " + (offset > 0 ? "+ " : "- ") +
                              std::to_string(std::llabs(offset)) + (lost ? " is lost" : " is kept"));
        }
        stimulus::compare(context, boundary, start.at - 60, start.at + 60, start.name);
    }
    context.equal(boundary.output.timing.resyncs, int64_t(2), "resync words near the orbit start counted");
}

// ----------------------------------------------------------------------------
// Link phase: late frames are missing, the other links are unchanged
// ----------------------------------------------------------------------------

namespace {

Plan phase_plan()
{
    Plan plan;
    plan.length = 3000;
    int64_t index = 600;
    const double cells[] = {5.0, 10.0, 15.5, 16.5, 24.0, 31.5, 32.5, 40.0};
    for (int round = 0; round < 3; ++round)
        for (double cell : cells) {
            place(plan, 2.0 * cell + 0.3, round == 1 ? 12.0 : 0.0, index);
            index += 64;
        }
    return plan;
}

// Tracks and counters of the links other than the shifted one against a baseline
void compare_other_links(harness::Context& context, const Run& baseline, const Run& shifted, int link,
                         const std::string& name)
{
    for (int other = 0; other < 3; ++other) {
        if (other == link)
            continue;
        const dtbx::LinkCounters& a = baseline.output.links[size_t(other)];
        const dtbx::LinkCounters& b = shifted.output.links[size_t(other)];
        std::string prefix = name + ": link " + std::to_string(other) + " ";
        context.equal(b.hits, a.hits, prefix + "hits unchanged (section 6.4)");
        context.equal(b.missing + b.bad, a.missing + a.bad, prefix + "bad and missing frames unchanged");
        context.equal(b.frames_ok, a.frames_ok, prefix + "good frames unchanged");
    }
    for (const auto& [index, primitive] : baseline.primitives) {
        if (primitive.quality == 0 || ((reference::group_links(primitive.group) >> link) & 1))
            continue;
        const dtbx::Primitive* got = shifted.primitive(index);
        context.check(got && got->word == primitive.word,
                      name + ": primitive of crossing index " + std::to_string(index) + " in group " +
                          std::to_string(primitive.group) + " unchanged: expected " +
                          stimulus::describe(primitive.word) + ", got " +
                          (got ? stimulus::describe(got->word) : std::string("none")));
    }
}

}  // namespace

TEST(phase_bound)
{
    Plan plan = phase_plan();
    Run baseline = stimulus::execute(plan);
    stimulus::compare(context, baseline, 580, 2500, "link phases in bound");

    // Link 1 one crossing late for the whole run
    Plan late = plan;
    late.links[1].shift = 1;
    Run run = stimulus::execute(late);
    stimulus::compare(context, run, 580, 2500, "link 1 late");
    const dtbx::LinkCounters& counters = run.output.links[1];
    int64_t read = late.length - late.sync - reference::kReadDelay;
    context.equal(counters.missing, read, "link 1 late: every frame missing (section 6.5)");
    // Every read finds the previous frame at the head, older than expected.
    // The first read may not: that frame arrives at the count start itself,
    // and the rules leave open whether it is drained.
    context.check(counters.stale >= read - 1 && counters.stale <= read,
                  "link 1 late: stale frames " + std::to_string(counters.stale) + ", expected " +
                      std::to_string(read - 1) + " or " + std::to_string(read) +
                      ", every read drops the frame that missed the previous read (sections 6.2, 17.5)");
    context.equal(counters.hits, int64_t(0), "link 1 late: hits taken");
    int64_t unflagged = 0;
    for (const auto& [index, primitive] : run.primitives) {
        if (index < 600 || index > 2500)
            continue;
        bool fed = primitive.quality == 0 || ((reference::group_links(primitive.group) >> 1) & 1);
        if (fed && !primitive.link_flag && ++unflagged <= 3)
            context.fail("link 1 late: crossing index " + std::to_string(index) + " " +
                         stimulus::describe(primitive.word) + " expected the link flag (section 10)");
    }
    context.equal(unflagged, int64_t(0), "link 1 late: primitives without the link flag");
    compare_other_links(context, baseline, run, 1, "link 1 late");
}

// A link early by whole crossings is read by frame count, its frames wait in
// the FIFO. Its first frames arrive before the count start and are drained.
TEST(phase_early)
{
    Plan plan = phase_plan();
    Run baseline = stimulus::execute(plan);
    for (int shift : {-1, -2, -3, -10}) {
        Plan early = plan;
        early.links[1].shift = shift;
        Run run = stimulus::execute(early);
        const int64_t k = -shift;
        std::string name = "link 1 early by " + std::to_string(k);
        const dtbx::LinkCounters& counters = run.output.links[1];
        context.equal(counters.missing, k,
                      name + ": missing frames, the first " + std::to_string(k) + " on the count drained at start-up "
                      "(sections 6.5, 14.2)");
        context.equal(counters.bad, int64_t(0), name + ": bad frames");
        context.equal(counters.stale, int64_t(0), name + ": stale frames (section 6.2, read in place)");
        context.equal(counters.hits, baseline.output.links[1].hits, name + ": hits taken");
        for (int64_t index = 600; index < 600 + 24 * 64; index += 64) {
            const dtbx::Primitive* a = baseline.primitive(index);
            const dtbx::Primitive* b = run.primitive(index);
            context.equal(b ? stimulus::describe(b->word) : std::string("none"),
                          a ? stimulus::describe(a->word) : std::string("none"),
                          name + ": primitive of the track at crossing index " + std::to_string(index));
        }

        // Crossings whose span n to n + 20 holds a drained frame are flagged
        for (int64_t index = early.sync; index < early.sync + k + 30; ++index) {
            const dtbx::Primitive* got = run.primitive(index);
            bool flag = index < early.sync + k;
            context.check(got && got->link_flag == flag,
                          name + ": crossing index " + std::to_string(index) + " = count start + " +
                              std::to_string(index - early.sync) + (flag ? " has" : " has no") +
                              " link flag (section 10): got " +
                              (got ? stimulus::describe(got->word) : std::string("no record")));
        }
        stimulus::compare(context, run, early.sync, 2500, name);
        compare_other_links(context, baseline, run, 1, name);
    }
}

// ----------------------------------------------------------------------------
// Neighbour rule: unrelated tracks and split duplicates
// ----------------------------------------------------------------------------

TEST(neighbour_unrelated)
{
    // Track A in cells 10 and 11 only (group 5), track B in cell 13 and 14
    // (group 6) one crossing later with a higher rank, or one crossing
    // earlier with at least A's rank. Either would drop A if they shared a
    // hit. A four-layer track has cnt 1, so a four-layer A is matched by a B
    // one crossing earlier.
    const double angle_a = std::atan(0.5 * 21.0 / 13.0) * 180.0 / M_PI;
    struct Variant {
        std::string name;
        int skip;
    };
    for (const Variant& variant : {Variant{"four-layer A", -1}, Variant{"three-layer A", 0}}) {
        int64_t n = 800;
        bool found = false;
        for (int step : {1, -1})
            for (double x = 26.02; x < 27.0 && !found; x += 0.02) {
                Plan plan;
                plan.length = 1200;
                stimulus::TrackHits a = place(plan, 20.6, angle_a, n, variant.skip);
                stimulus::TrackHits b = place(plan, x, 0.0, n + step);
                bool cells_a = true;
                for (int layer = 0; layer < 4; ++layer)
                    cells_a = cells_a && a.crossing[size_t(layer)].cell == (layer < 2 ? 10 : 11);
                if (!context.check(cells_a, variant.name + ": track A uses cells 10 (layers 0, 1) and 11 (layers 2, 3)"))
                    break;
                bool cells_b = true;
                for (const auto& crossing : b.crossing)
                    cells_b = cells_b && crossing.cell >= 13 && crossing.cell <= 14;
                if (!cells_b)
                    continue;
                plan.model = false;
                Run predicted = stimulus::execute(plan);
                const reference::Primitive* pa = predicted.expected(n);
                const reference::Primitive* pb = predicted.expected(n + step);
                if (!pa || !pb || pa->quality == 0 || pa->group != 5 || pb->quality == 0 || pb->group != 6)
                    continue;
                int rank_a = 16 * pa->quality + pa->count, rank_b = 16 * pb->quality + pb->count;
                if (step > 0 ? rank_b <= rank_a : rank_b < rank_a)
                    continue;
                found = true;

                plan.model = true;
                Run run = stimulus::execute(plan);
                std::string name = variant.name + ", B one crossing " + (step > 0 ? "later" : "earlier") +
                                   " at x0 " + std::to_string(x) + " with rank " + std::to_string(rank_b) +
                                   " against A's " + std::to_string(rank_a);
                stimulus::compare(context, run, n - 20, n + 20, name);
                const dtbx::Primitive* got = run.primitive(n);
                context.check(got && got->quality == pa->quality && got->group == 5,
                              name + ": A kept in group 5 at crossing index " + std::to_string(n) +
                                  " (section 9, neighbour shares no hit): got " +
                                  (got ? stimulus::describe(got->word) : std::string("none")));
                const dtbx::Primitive* other = run.primitive(n + step);
                context.check(other && other->quality > 0 && other->group == 6,
                              name + ": B in group 6 at crossing index " + std::to_string(n + step) + ": got " +
                                  (other ? stimulus::describe(other->word) : std::string("none")));
            }
        context.check(found, variant.name + ": a track B in group 6 that would win over A on rank was found");
    }
}

TEST(split_duplicate)
{
    // Search single tracks for candidates of one track in bins n and n + 1
    struct Want {
        std::string name;
        bool neighbour;
        bool found = false;
    };
    std::vector<Want> wants = {{"split over two bins of one group", false}, {"split over two neighbouring groups", true}};
    const int64_t n0 = 800;
    for (int skip : {-1, 0, 1, 2, 3})
        for (int phase = 2; phase < 3; ++phase)
            for (double angle = -30.0; angle <= 30.0; angle += 2.5)
                for (double x0 = 20.05; x0 < 22.0; x0 += 0.1) {
                    bool open = false;
                    for (const Want& want : wants)
                        open = open || !want.found;
                    if (!open)
                        break;
                    Plan plan;
                    plan.length = n0 + 120;
                    plan.model = false;
                    place(plan, x0, angle, n0, skip, phase);
                    Run predicted = stimulus::execute(plan);
                    const auto& list = predicted.predicted.candidates;
                    for (Want& want : wants) {
                        if (want.found)
                            continue;
                        for (const auto& a : list)
                            for (const auto& b : list) {
                                if (want.found || a.ghost || b.ghost || b.n != a.n + 1)
                                    continue;
                                bool shape = want.neighbour ? std::abs(a.group - b.group) == 1 : a.group == b.group;
                                if (!shape)
                                    continue;
                                int64_t n = a.n + predicted.sync;
                                std::vector<int64_t> expected;
                                for (int64_t index = n0 - 20; index <= n0 + 20; ++index) {
                                    const reference::Primitive* p = predicted.expected(index);
                                    if (p && p->quality > 0)
                                        expected.push_back(index);
                                }
                                if (expected.size() != 1)
                                    continue;
                                want.found = true;
                                plan.model = true;
                                Run run = stimulus::execute(plan);
                                std::string name = want.name + " (groups " + std::to_string(a.group) + ", " +
                                                   std::to_string(b.group) + ", bins " + std::to_string(n) + ", " +
                                                   std::to_string(n + 1) + "; angle " + std::to_string(angle) +
                                                   ", x0 " + std::to_string(x0) + ", phase " + std::to_string(phase) +
                                                   ", layer left out " + std::to_string(skip) + ")";
                                stimulus::compare(context, run, n0 - 20, n0 + 20, name);
                                context.equal(cases::text(cases::primitives(run, n0 - 20, n0 + 20)),
                                              cases::text(expected), name + ": crossings with a primitive (section 9)");
                                context.note(name);
                            }
                    }
                }
    for (const Want& want : wants)
        context.check(want.found, want.name + ": a track showing it was found");
}

// ----------------------------------------------------------------------------
// Latency buffer: five hits of one crossing on one link
// ----------------------------------------------------------------------------

TEST(five_hits_one_link)
{
    Plan plan;
    plan.length = 2400;
    plan.config.trace = true;
    const int64_t c = 1200, t = c + 3;
    const int wires[5][2] = {{0, 3}, {1, 7}, {2, 9}, {3, 12}, {0, 14}};
    for (int k = 0; k < 5; ++k)
        plan.hits.push_back({wires[k][0], wires[k][1], 8 * t + 1 + k});
    plan.accepts = {c + 500};
    Run run = stimulus::execute(plan);

    context.equal(run.unsent, int64_t(0), "hits the front end could not send");
    std::vector<int64_t> frames;
    for (const stimulus::Sent& sent : run.sent)
        frames.push_back(sent.frame);
    context.equal(cases::text(frames), cases::text({t, t + 1, t + 2, t + 3, t + 4}), "frames carrying the five hits");
    context.equal(run.output.links[0].hits, int64_t(5), "hits read on link 0");
    context.equal(run.output.links[0].late, int64_t(0), "late hits on link 0 (section 6.3, allowance 4)");

    // Every hit reaches both of its groups
    std::set<std::pair<int, int>> popped;
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kPop && record.crossing == t)
            popped.insert({record.group, record.layer * 4 + record.j});
    int expected_pops = 0;
    for (const auto& wire : wires) {
        int high = (wire[1] + 1) / 2;
        for (int group : {high - 1, high})
            if (group >= 0 && group < reference::kGroups) {
                ++expected_pops;
                context.check(popped.count({group, wire[0] * 4 + wire[1] - (2 * group - 1)}) == 1,
                              "hit on layer " + std::to_string(wire[0]) + " cell " + std::to_string(wire[1]) +
                                  " inserted in group " + std::to_string(group) + " (section 7.1)");
            }
    }
    context.equal(int(popped.size()), expected_pops, "group insertions of the five hits");

    if (!context.equal(run.output.events.size(), size_t(1), "events built"))
        return;
    const auto& words = run.output.events[0].words;
    if (!context.check(words.size() >= 4, "event shorter than its header and trailer"))
        return;
    context.equal(int((words[2] >> 16) & 255), 5, "event hit count (section 12.2)");
    context.equal(int(words[2] & 255), 0, "event flags");
    for (int k = 0; k < 5 && size_t(3 + k) < words.size(); ++k)
        context.equal(harness::hex(words[size_t(3 + k)], 8),
                      harness::hex(reference::hit_word(wires[k][0], wires[k][1], int(t - plan.orbit), 1 + k), 8),
                      "event hit word " + std::to_string(k) + " in frame order");
}

// ----------------------------------------------------------------------------
// Worked cases 1 and 2: noise in a four-layer fit, wrong laterality
// ----------------------------------------------------------------------------

namespace {

// Hits of the worked track at 76, 285, 114 and 247 ns in cell 10, sides R L R L
const int64_t kWorked[4] = {24, 91, 36, 79};
const int64_t kNoise = 30;   // 95 ns

void place_worked(Plan& plan, int64_t n, bool noise)
{
    for (int layer = 0; layer < 4; ++layer) {
        int64_t time = layer == 1 && noise ? kNoise : kWorked[layer];
        plan.hits.push_back({layer, 10, 8 * n + time});
    }
}

}  // namespace

TEST(straightness_noise)
{
    Plan plan;
    plan.config.trace = true;
    const int64_t clean = 800, noisy = 1000;
    place_worked(plan, clean, false);
    place_worked(plan, noisy, true);
    plan.length = 1300;
    Run run = stimulus::execute(plan);
    stimulus::compare(context, run, clean - 20, clean + 20, "worked track");
    stimulus::compare(context, run, noisy - 20, noisy + 20, "worked track with a noise hit");
    context.equal(cases::quality(run, clean), 2, "worked track gives a four-layer primitive at its crossing");

    // The RLRL lane of the four-layer job, recomputed
    const reference::Entry& entry = reference::entries()[0];
    int lane = -1;
    for (int k = 0; k < entry.lateralities; ++k)
        if (entry.sides[size_t(k)] == 0x5)
            lane = k;
    if (!context.check(lane >= 0, "entry 0 holds the laterality R L R L"))
        return;
    for (bool noise : {false, true}) {
        int64_t n = noise ? noisy : clean;
        int64_t latest = 0;
        for (int layer = 0; layer < 4; ++layer)
            latest = std::max(latest, layer == 1 && noise ? kNoise : kWorked[layer]);
        int64_t last = (8 * n + latest) / 8;
        std::array<int64_t, 4> time;
        for (int layer = 0; layer < 4; ++layer)
            time[size_t(layer)] = (layer == 1 && noise ? kNoise : kWorked[layer]) + 8 * (n - last);
        reference::Lane expected = reference::evaluate(entry, lane, time);
        std::string name = noise ? "noise hit" : "clean track";
        if (noise) {
            context.check(expected.status == reference::kStraight && expected.r1 < -reference::kBound &&
                              expected.r2 < -reference::kBound,
                          name + ": r1 " + std::to_string(expected.r1) + " and r2 " + std::to_string(expected.r2) +
                              " are both beyond -20 eighths with every drift time in range (section 16, case 1)");
            context.note(name + ": t0 " + std::to_string(expected.t0 + 8 * (last - n)) + " eighths from the crossing, r1 " +
                         std::to_string(expected.r1) + ", r2 " + std::to_string(expected.r2) + " eighths");
        }
        int seen = 0;
        for (const dtbx::TraceRecord& record : run.output.trace) {
            if (record.kind != dtbx::TraceRecord::kIssue || record.entry != 0 || record.crossing != last)
                continue;
            ++seen;
            int status = record.lane_status[size_t(lane)];
            int expected_status = noise ? dtbx::kLaneStraight : dtbx::kLaneKept;
            context.equal(status, expected_status, name + ": status of lane R L R L in group " +
                                                       std::to_string(record.group) + " (section 8.4)");
            context.equal(int64_t(record.lane_t0[size_t(lane)]), expected.t0,
                          name + ": t0 of lane R L R L from the last hit's crossing");
            context.equal(int64_t(record.lane_residual[size_t(lane)]),
                          std::max(std::llabs(expected.r1), std::llabs(expected.r2)),
                          name + ": larger of abs(r1), abs(r2)");
        }
        context.check(seen >= 1, name + ": the four-layer job was issued");
    }
    for (int64_t index = noisy - 20; index <= noisy + 20; ++index)
        if (cases::quality(run, index) == 2)
            context.fail("noise hit: four-layer primitive at crossing index " + std::to_string(index) +
                         " although the straightness check rejects the fit");
}

TEST(ghost_wrong_laterality)
{
    Plan plan;
    plan.config.trace = true;
    const int64_t n = 800;
    place_worked(plan, n, false);
    plan.length = 1100;
    Run run = stimulus::execute(plan);
    stimulus::compare(context, run, n - 20, n + 20, "worked track");
    context.equal(cases::quality(run, n), 2, "four-layer primitive at the track's crossing");

    // The L L R solution of layers 0 to 2, recomputed
    int entry_index = -1, lane = -1;
    for (size_t e = 0; e < reference::entries().size(); ++e) {
        const reference::Entry& entry = reference::entries()[e];
        if (entry.present == 0x7 && entry.offset == std::array<int, 4>{{0, 0, 0, 0}})
            for (int k = 0; k < entry.lateralities; ++k)
                if (entry.sides[size_t(k)] == 0x4) {
                    entry_index = int(e);
                    lane = k;
                }
    }
    if (!context.check(entry_index >= 0, "an entry holds layers 0 to 2 in one cell with sides L L R"))
        return;
    int64_t last = (8 * n + kWorked[1]) / 8;
    std::array<int64_t, 4> time {{kWorked[0] + 8 * (n - last), kWorked[1] + 8 * (n - last),
                                  kWorked[2] + 8 * (n - last), 0}};
    reference::Lane early = reference::evaluate(reference::entries()[size_t(entry_index)], lane, time);
    int64_t bin = last + early.offset;
    context.check(early.status == reference::kKept && bin < n - 2,
                  "the L L R solution is kept and lands at least three crossings early, in bin " +
                      std::to_string(bin) + " (section 16, case 2)");
    context.note("L L R solution: t0 " + std::to_string(early.t0 + 8 * (last - n)) + " eighths from the crossing, bin n " +
                 std::to_string(bin - n));

    // The layer 1 hit comes last and brings the four-layer job first, so the
    // rules may cut the L L R job at the deadline. The model issues it in
    // exactly the groups where the rules do.
    std::set<int> issued_rules, issued_model;
    for (const reference::Issue& issue : run.predicted.issues)
        if (issue.entry == entry_index && issue.crossing + run.sync == last)
            issued_rules.insert(issue.group);
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kIssue && record.entry == entry_index && record.crossing == last &&
            record.lane_status[size_t(lane)] == dtbx::kLaneKept && record.lane_bin[size_t(lane)] == bin)
            issued_model.insert(record.group);
    std::vector<int64_t> rules_list(issued_rules.begin(), issued_rules.end());
    std::vector<int64_t> model_list(issued_model.begin(), issued_model.end());
    context.equal(cases::text(model_list), cases::text(rules_list),
                  "groups that issue the L L R job and keep it in bin " + std::to_string(bin) + " (sections 8.2, 8.5)");
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kCut && record.crossing == last)
            context.note("cycle " + std::to_string(record.cycle) + ": group " + std::to_string(record.group) +
                         " cuts " + std::to_string(record.jobs) + " jobs of the layer " +
                         std::to_string(record.layer) + " hit, last start " + std::to_string(2 * (last + 12) + 8));

    // The four-layer raise is in the ghost list before the early bin is read
    int64_t raised = -1;
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kAccumulate && record.crossing == n && (record.value >> 4) == 2 &&
            raised < 0)
            raised = record.cycle;
    context.check(raised >= 0 && raised <= 2 * (n + 31),
                  "four-layer solution accumulated by crossing n + 31, cycle " + std::to_string(raised));
    context.check(raised >= 0 && raised < 2 * (bin + 36), "four-layer solution accumulated before bin " +
                                                              std::to_string(bin) + " is read");

    context.equal(cases::quality(run, bin), 0, "no primitive in the early bin");
    int64_t ghosts = 0, predicted = 0;
    for (int g = 0; g < reference::kGroups; ++g) {
        ghosts += run.output.engines[size_t(g)].ghost;
        predicted += run.predicted.engines[size_t(g)].ghost;
    }
    context.equal(ghosts, predicted, "ghost suppressions counted by the rules");
    context.equal(cases::text(cases::primitives(run, n - 20, n + 20)), cases::text({n}),
                  "crossings with a primitive around the track");

    // A wrong-laterality copy at least three crossings early that the rules
    // do issue, so the ghost rule itself is exercised on it
    bool found = false;
    for (int phase : {4, 3, 5, 2, 6})
        for (double angle = -30.0; angle <= 30.0 && !found; angle += 2.5)
            for (double x0 = 20.05; x0 < 22.0 && !found; x0 += 0.1) {
                Plan trial;
                trial.length = n + 120;
                trial.model = false;
                place(trial, x0, angle, n, -1, phase);
                Run predicted_run = stimulus::execute(trial);
                std::vector<int64_t> expected;
                for (int64_t index = n - 20; index <= n + 20; ++index) {
                    const reference::Primitive* p = predicted_run.expected(index);
                    if (p && p->quality > 0)
                        expected.push_back(index);
                }
                const reference::CandidateRecord* copy = nullptr;
                for (const reference::CandidateRecord& candidate : predicted_run.predicted.candidates)
                    if (candidate.ghost && candidate.rank < 32 && candidate.n + predicted_run.sync <= n - 3)
                        copy = &candidate;
                const reference::Primitive* at = predicted_run.expected(n);
                if (!copy || !at || at->quality != 2 || expected != std::vector<int64_t>{n})
                    continue;
                found = true;
                int64_t copy_bin = copy->n + predicted_run.sync;
                trial.model = true;
                trial.config.trace = true;
                Run copy_run = stimulus::execute(trial);
                std::string name = "track at x0 " + std::to_string(x0) + ", " + std::to_string(angle) +
                                   " degrees, phase " + std::to_string(phase) + ", three-layer copy in bin n " +
                                   std::to_string(copy_bin - n) + " of group " + std::to_string(copy->group);
                context.note(name);
                stimulus::compare(context, copy_run, n - 20, n + 20, name);
                bool read_ghost = false;
                for (const dtbx::TraceRecord& record : copy_run.output.trace) {
                    if (record.kind != dtbx::TraceRecord::kReadout || record.group != copy->group ||
                        record.crossing != copy_bin)
                        continue;
                    std::string line = dtbx::format_trace(record);
                    read_ghost = read_ghost || line.find(" ghost") != std::string::npos;
                }
                context.check(read_ghost, name + ": the model's trace reads bin " + std::to_string(copy_bin) +
                                              " of group " + std::to_string(copy->group) + " as a ghost");
                context.check(copy_run.output.engines[size_t(copy->group)].ghost >= 1,
                              name + ": ghost suppression counted in group " + std::to_string(copy->group) +
                                  " (section 8.5)");
                stimulus::compare_counters(context, copy_run, name);
                context.equal(cases::text(cases::primitives(copy_run, n - 20, n + 20)), cases::text({n}),
                              name + ": crossings with a primitive around the track (section 16, case 2)");
            }
    context.check(found, "a track whose issued wrong-laterality copy lies at least three crossings early was found");
}

// ----------------------------------------------------------------------------
// Link flag window of frames n to n + 20
// ----------------------------------------------------------------------------

TEST(link_flag_window)
{
    Plan plan;
    plan.length = 2600;
    struct Case {
        std::string name;
        int64_t index;
        bool flag;
    };
    std::vector<Case> list;
    int64_t n = 700;
    auto add = [&](const std::string& name, double x0, int link, int64_t offset, stimulus::Corruption kind, bool flag) {
        place(plan, x0, 0.0, n);
        plan.links[size_t(link)].corrupt[n + offset] = kind;
        list.push_back({name, n, flag});
        n += 100;
    };
    add("bad frame on link 0 at n + 20", 10.3, 0, 20, stimulus::Corruption::kCrc, true);
    add("bad frame on link 0 at n + 21", 10.3, 0, 21, stimulus::Corruption::kHeader, false);
    add("bad frame on link 0 at n", 10.3, 0, 0, stimulus::Corruption::kLaneMismatch, true);
    add("bad frame on link 0 at n - 1", 10.3, 0, -1, stimulus::Corruption::kCrc, false);
    add("bad frame on link 2 at n + 5, group fed by link 0", 10.3, 2, 5, stimulus::Corruption::kCrc, false);
    add("bad frame on link 0 at n + 7, group 8 fed by links 0 and 1", 32.3, 0, 7, stimulus::Corruption::kHeader, true);

    // A crossing without a primitive counts every link
    const int64_t empty = n;
    plan.links[2].corrupt[empty + 20] = stimulus::Corruption::kCrc;
    Run run = stimulus::execute(plan);

    for (const Case& item : list) {
        for (int link = 0; link < 3; ++link)
            for (const auto& [index, kind] : plan.links[size_t(link)].corrupt)
                context.check(!cases::carries_hit(run, link, index), item.name + ": corrupted frame carries no hit");
        stimulus::compare(context, run, item.index - 5, item.index + 5, item.name);
        const dtbx::Primitive* got = run.primitive(item.index);
        if (!context.check(got && got->quality == 2, item.name + ": four-layer primitive at its crossing"))
            continue;
        context.equal(int(got->link_flag), int(item.flag), item.name + ": link flag (section 10, frames n to n + 20)");
    }
    const dtbx::Primitive* at = run.primitive(empty);
    const dtbx::Primitive* before = run.primitive(empty - 1);
    context.check(at && at->quality == 0 && at->link_flag,
                  "crossing without a primitive and a bad link 2 frame at n + 20 has the link flag");
    context.check(before && !before->link_flag, "crossing before it has no link flag");
    context.equal(run.output.links[0].bad, int64_t(5), "bad frames counted on link 0");
    context.equal(run.output.links[2].bad, int64_t(2), "bad frames counted on link 2");

    // Worked case 3: the link drops before the track's last hits
    Plan drop;
    drop.length = 4400;
    const int64_t t = 3000;
    place(drop, 10.3, 0.0, t);
    place(drop, 2.0 * 40 + 0.3, 0.0, t + 3);
    place(drop, 10.3, 0.0, 4000);
    drop.links[0].lost.push_back({t + 8, t + 30});
    drop.links[1].lost.push_back({3500, 3503});
    for (int64_t index = 3400; index < 3403; ++index)
        drop.links[2].corrupt[index] = stimulus::Corruption::kHeader;
    drop.links[2].lost.push_back({3403, 3410});
    Run lost = stimulus::execute(drop);
    stimulus::compare(context, lost, t - 20, t + 20, "link 0 lost from n + 8");
    stimulus::compare(context, lost, 3980, 4020, "after the relock");
    const dtbx::Primitive* got = lost.primitive(t);
    context.check(got && got->link_flag, "primitive whose later hits were lost with link 0 has the link flag "
                                         "(section 16, case 3)");
    const dtbx::Primitive* other = lost.primitive(t + 3);
    context.check(other && other->quality == 2 && !other->link_flag,
                  "track on link 2 during the loss keeps its primitive without the link flag");
    int64_t relock = drop.orbit + reference::kOrbit;
    context.check(relock >= t + 30 + 256, "relock orbit frame is at least 256 frames after the loss");
    const dtbx::Primitive* later = lost.primitive(4000);
    context.check(later && later->quality == 2 && !later->link_flag,
                  "track after the relock at the orbit frame " + std::to_string(relock) + " is unflagged");

    // Lost frames are bad up to the fourth invalid header in a row, then missing
    context.equal(lost.output.links[0].bad, int64_t(4), "link 0 lost frames counted bad up to the fourth (section 6.4)");
    context.equal(lost.output.links[0].missing, relock - (t + 12),
                  "link 0 frames missing after the fourth lost frame up to the relock (section 6.4)");
    context.equal(lost.output.links[0].relocks, int64_t(1), "link 0 relocks");
    context.equal(lost.output.links[1].bad, int64_t(3), "link 1 loss of three frames counted bad");
    context.equal(lost.output.links[1].missing + lost.output.links[1].relocks, int64_t(0),
                  "link 1 loss of three frames leaves the lanes locked");
    context.equal(lost.output.links[2].bad, int64_t(4),
                  "link 2 three invalid lane 0 headers and one lost frame counted bad");
    context.equal(lost.output.links[2].missing, relock - 3404,
                  "link 2 frames missing after the first lost frame up to the relock");
    context.equal(lost.output.links[2].relocks, int64_t(1), "link 2 relocks");
    int64_t read = drop.length - drop.sync - reference::kReadDelay;
    auto status = stimulus::frame_status(drop, drop.sync, read);
    for (int link = 0; link < 3; ++link) {
        int64_t bad = std::count(status[size_t(link)].begin(), status[size_t(link)].end(), reference::kBad);
        int64_t missing = std::count(status[size_t(link)].begin(), status[size_t(link)].end(), reference::kMissing);
        context.equal(lost.output.links[size_t(link)].bad, bad, "link " + std::to_string(link) + " bad frames as predicted");
        context.equal(lost.output.links[size_t(link)].missing, missing,
                      "link " + std::to_string(link) + " missing frames as predicted");
    }
}

// ----------------------------------------------------------------------------
// Event builder: primitives from the ring, header and trailer
// ----------------------------------------------------------------------------

TEST(event_primitives)
{
    for (int latency : {500, 1000}) {
        Plan plan;
        const int64_t c = 1500;
        plan.config.accept_latency = latency;
        place(plan, 10.3, 0.0, c + 3);
        place(plan, 80.3, 12.0, c + 10);
        place(plan, 10.3, 0.0, c + reference::kOrbit + 3);
        plan.accepts = {c + latency, c + reference::kOrbit + latency};
        plan.length = c + reference::kOrbit + latency + 200;
        Run run = stimulus::execute(plan);
        std::string name = "accept latency " + std::to_string(latency);
        if (!context.equal(run.output.events.size(), size_t(2), name + ": events built"))
            continue;

        for (int k = 0; k < 2; ++k) {
            const auto& words = run.output.events[size_t(k)].words;
            int64_t base = c + k * reference::kOrbit;
            std::string label = name + ", event " + std::to_string(k);
            if (!context.check(words.size() >= 4, label + ": shorter than its header and trailer"))
                continue;
            context.equal(harness::hex(words[0], 8), harness::hex(0xA0000000u | uint32_t(k), 8),
                          label + ": header 0 {A, event number} (section 12.2)");
            context.equal(int(words[1] & 0xfff), int(reference::modulo(base - plan.orbit, reference::kOrbit)),
                          label + ": header 1 crossing c in orbit");
            context.equal(int((words[2] >> 24) & 255), 16, label + ": window W");
            context.equal(int(words[2] & 255), 0, label + ": flags");

            // Hits of crossings c to c + W - 1, in link and frame order
            std::vector<uint32_t> hits;
            for (int link = 0; link < 3; ++link)
                for (const stimulus::Sent& sent : run.sent)
                    if (sent.link == link && sent.time / 8 >= base && sent.time / 8 < base + 16)
                        hits.push_back((uint32_t(link) << 30) |
                                       reference::hit_word(sent.layer, sent.cell % 16,
                                                           int(reference::modulo(sent.time / 8 - plan.orbit, reference::kOrbit)),
                                                           int(sent.time % 8)));
            context.equal(int((words[2] >> 16) & 255), int(hits.size()), label + ": hit count");

            // Primitive words of the crossings with quality above zero
            std::vector<uint32_t> primitives;
            for (int64_t index = base; index < base + 16; ++index) {
                const dtbx::Primitive* p = run.primitive(index);
                if (p && p->quality > 0) {
                    primitives.push_back((uint32_t(index - base) << 24) | p->word);
                    context.equal(harness::hex(run.output.frames[size_t(index + 40)].word, 6), harness::hex(p->word, 6),
                                  label + ": primitive word sent on the link for crossing index " + std::to_string(index));
                }
            }
            context.equal(int((words[2] >> 8) & 255), int(primitives.size()), label + ": primitive count");
            for (int64_t offset : k == 0 ? std::vector<int64_t>{3, 10} : std::vector<int64_t>{3}) {
                bool listed = false;
                for (uint32_t word : primitives)
                    listed = listed || (word >> 24) == uint32_t(offset);
                context.check(listed, label + ": primitive of the track at offset " + std::to_string(offset));
            }
            std::vector<uint32_t> expected = {words[0], words[1], words[2]};
            expected.insert(expected.end(), hits.begin(), hits.end());
            expected.insert(expected.end(), primitives.begin(), primitives.end());
            expected.push_back(0xF0000000u | uint32_t(expected.size() + 1));
            std::string got_text, expected_text;
            for (uint32_t word : words)
                got_text += harness::hex(word, 8) + " ";
            for (uint32_t word : expected)
                expected_text += harness::hex(word, 8) + " ";
            context.equal(got_text, expected_text, label + ": event words, trailer word count of the whole event");
        }
        const auto& first = run.output.events[0].words;
        const auto& second = run.output.events[1].words;
        if (first.size() > 1 && second.size() > 1)
            context.equal(int64_t(second[1] >> 12) - int64_t(first[1] >> 12), int64_t(1),
                          name + ": orbit field of events one orbit apart");
    }
}

// ----------------------------------------------------------------------------
// Rate counters before the mask, masked wire never released
// ----------------------------------------------------------------------------

TEST(masked_rate)
{
    Plan plan;
    plan.length = 7800;
    const int channel = 16 + 3;   // link 0, layer 1, cell 3
    plan.config.wire_enable[0] = ~(1ull << channel);
    for (int64_t index = 350; index < plan.length - 100; index += 7)
        plan.hits.push_back({1, 3, 8 * index + 2});
    const int64_t n = 5000;
    place(plan, 6.7, 0.0, n);
    Run run = stimulus::execute(plan);

    stimulus::compare(context, run, n - 20, n + 20, "track through the masked wire");
    context.equal(cases::quality(run, n), 1, "track with one masked hit gives a three-layer primitive (section 7.1)");

    int64_t masked = 0;
    for (const stimulus::Sent& sent : run.sent)
        if (sent.link == 0 && sent.layer == 1 && sent.cell == 3 && sent.frame >= plan.sync &&
            sent.frame < plan.length - reference::kReadDelay)
            ++masked;
    context.equal(run.output.links[0].masked, masked, "masked hits counted on link 0");

    const int64_t end = plan.orbit + 2 * reference::kOrbit;
    const dtbx::RateGate* gate = nullptr;
    for (const dtbx::RateGate& candidate : run.output.rates)
        if (candidate.link == 0 && candidate.end_frame == end)
            gate = &candidate;
    if (!context.check(gate != nullptr, "rate gate of link 0 ending at the orbit frame " + std::to_string(end)))
        return;
    std::array<uint32_t, 64> expected {};
    for (const stimulus::Sent& sent : run.sent)
        if (sent.link == 0 && sent.frame >= end - reference::kOrbit && sent.frame < end)
            ++expected[size_t(sent.layer * 16 + sent.cell % 16)];
    context.check(expected[channel] > 400, "the noisy wire sends hits in the gate");
    for (int wire = 0; wire < 64; ++wire)
        context.equal(gate->counts[size_t(wire)], expected[size_t(wire)],
                      "rate of link 0 channel " + std::to_string(wire) + " over one orbit, before the mask (section 13)");
}

// ----------------------------------------------------------------------------
// Ghost-list entries age out before their 6-bit bin can alias
// ----------------------------------------------------------------------------

TEST(ghost_entry_age)
{
    // Four-layer tracks A, A2 and A3 and three-layer tracks B1 and B2 (layer 3
    // left out) in the same cells. A leaves parity 1 in its cells and a ghost
    // entry for bin a. A2 and A3 set layers 0 to 2 back to 0, so B1 and B2
    // leave parity 1 again and A's entry holds their hits. B1 lies 48 crossings after A
    // (16 before modulo 64) and B2 325 (5 after modulo 64), so both would be
    // suppressed if A's entry were still valid. It ages out at a + 53.
    Plan plan;
    const int64_t a = 800, a2 = a + 20, b1 = a + 48, a3 = a + 200, b2 = a + 5 * 64 + 5, control = b2 + 104;
    place(plan, 20.3, 0.0, a);
    place(plan, 20.3, 0.0, a2);
    place(plan, 20.3, 0.0, b1, 3);
    place(plan, 20.3, 0.0, a3);
    place(plan, 20.3, 0.0, b2, 3);
    place(plan, 20.3, 0.0, control, 3);
    plan.length = control + 200;
    Run run = stimulus::execute(plan);

    for (int64_t index : {a, a2, a3})
        context.equal(cases::quality(run, index), 2,
                      "four-layer track at crossing index " + std::to_string(index) + " gives its primitive");
    struct Case {
        int64_t index;
        int unaged;           // quality if entries never aged out
        std::string reason;
    };
    for (const Case& item : {Case{b1, 0, "entry of bin " + std::to_string(a) + " aged out at " +
                                             std::to_string(a + 53) + ", 16 away modulo 64"},
                             Case{b2, 0, "entry of bin " + std::to_string(a) + " aged out at " +
                                             std::to_string(a + 53) + ", 5 away modulo 64"},
                             Case{control, 1, "no entry within 16 modulo 64"}}) {
        std::string name = "three-layer track at crossing index " + std::to_string(item.index) + ", " +
                           std::to_string(item.index - a) + " crossings after four-layer track A in the same cells";
        stimulus::compare(context, run, item.index - 20, item.index + 20, name);
        context.equal(cases::quality(run, item.index), 1,
                      name + ": not a ghost, " + item.reason + " (section 8.5, entry of bin m invalidated at "
                      "phase 0 of crossing m + 53)");
        const reference::Primitive* unaged = run.expected(item.index, true);
        context.check(unaged && unaged->quality == item.unaged,
                      name + ": without the age-out the rules give quality " + std::to_string(item.unaged) +
                          ", so the case tells the two apart");
    }
    stimulus::compare(context, run, a - 20, a3 + 20, "four-layer tracks");
    stimulus::compare_counters(context, run, "ghost entry age");
}

// ----------------------------------------------------------------------------
// Timing decoder: three errors in one orbit, the count runs on
// ----------------------------------------------------------------------------

TEST(timing_realign)
{
    // Three parity errors within one orbit make the decoder align again at
    // the same tap. The count is not restarted, so every crossing after them
    // is processed as before and the output orbit stays in place.
    Plan plan;
    plan.sync = -1;
    const int64_t marker = plan.orbit + 2 * reference::kOrbit;
    const int64_t e3 = marker + 2000;
    plan.parity_errors = {marker + 1000, marker + 1500, e3};
    const int64_t o1 = marker + reference::kOrbit, o2 = o1 + reference::kOrbit;
    plan.length = o2 + 200;
    std::vector<int64_t> tracks = {e3 - 100, e3 + 5, e3 + 200, o1 + 500, o2 - 300, o2 + 10};
    int cell = 5;
    for (int64_t index : tracks) {
        place(plan, 2.0 * cell + 0.3, 0.0, index);
        cell = (cell + 6) % 46;
    }
    Run run = stimulus::execute(plan);

    context.equal(run.output.timing.parity_errors, int64_t(3), "parity errors counted (section 4)");
    context.equal(run.output.sync_crossing, marker, "count start by the decoder rule (sections 4, 17.5)");
    int64_t flagged = 0, misplaced = 0;
    for (int64_t index = e3; index < plan.length; ++index) {
        const dtbx::OutputFrame& frame = run.output.frames[size_t(index)];
        if (((frame.word >> 3) & 1) && ++flagged <= 3)
            context.fail("output frame " + std::to_string(index) + " after three errors in one orbit carries the "
                         "sync flag, expected the count to run on (section 4): " + stimulus::describe(frame.word));
        bool orbit = reference::modulo(index - marker, reference::kOrbit) == 0;
        if (frame.orbit != orbit && ++misplaced <= 3)
            context.fail("output frame " + std::to_string(index) + ": orbit flag " + std::to_string(frame.orbit) +
                         ", expected " + std::to_string(orbit) + " on the count that runs on (sections 4, 10)");
    }
    context.equal(flagged, int64_t(0), "output frames from the third error on with the sync flag (sections 4, 10)");
    context.equal(misplaced, int64_t(0), "output frames from the third error on with a moved orbit flag");
    for (int64_t index : tracks)
        context.equal(cases::quality(run, index), 2,
                      "track at crossing index " + std::to_string(index) + " = third error " +
                          (index >= e3 ? "+ " : "- ") + std::to_string(std::llabs(index - e3)) +
                          " gives its primitive (section 4, the count runs on)");
    stimulus::compare(context, run, marker + 40, plan.length - 80, "count running through the realignment");

    // One misplaced orbit word is counted and nothing else
    Plan single;
    const int64_t misplaced_word = single.orbit + 1000;
    single.length = 2400;
    single.predict = false;
    place(single, 10.3, 0.0, misplaced_word + 200);
    Run one = stimulus::execute(single);
    std::vector<uint8_t> timing = one.timing;
    timing[size_t(misplaced_word)] = reference::timing_word(true, false, false);
    dtbx::DesignConfig config = single.config;
    config.sync_crossing = single.sync;
    dtbx::Output output = dtbx::run_design(one.frames, timing, config);
    context.equal(output.timing.misplaced_orbits, int64_t(1), "orbit word at a wrong place counted (section 4)");
    const dtbx::Primitive* got = nullptr;
    for (const dtbx::Primitive& primitive : output.primitives)
        if (primitive.crossing == misplaced_word + 200)
            got = &primitive;
    context.check(got && got->quality == 2 && !got->sync_flag,
                  "one misplaced orbit word leaves the count running, track after it unflagged");
}

// ----------------------------------------------------------------------------
// Late rule and crossing conversion at the receiver
// ----------------------------------------------------------------------------

TEST(late_rule)
{
    Plan plan;
    const int64_t late = 800, timely = 900;
    const int64_t boundary = plan.orbit + reference::kOrbit;
    struct Case {
        std::string name;
        int64_t index;
        int delay;            // frames after the hit's crossing
        int quality;
    };
    std::vector<Case> list = {{"layer 3 hit sent 5 frames after its crossing", late, 5, 1},
                              {"layer 3 hit sent 4 frames after its crossing", timely, 4, 2},
                              {"layer 3 hit sent 3 frames later, across the orbit boundary", boundary - 13, 3, 2}};
    for (const Case& item : list) {
        stimulus::TrackHits track = stimulus::exact_track(10.3, 0.0, 8 * item.index + 4);
        stimulus::add_track(plan, track, 3);
        stimulus::PlacedHit hit{3, track.crossing[3].cell, track.time[3], track.time[3] / 8 + item.delay};
        plan.hits.push_back(hit);
        if (item.index == boundary - 13)
            context.check(hit.time / 8 < boundary && hit.frame >= boundary,
                          "boundary case sends the hit of the last crossing of an orbit in the next orbit");
    }
    plan.length = boundary + 200;
    Run run = stimulus::execute(plan);
    for (const Case& item : list) {
        stimulus::compare(context, run, item.index - 20, item.index + 20, item.name);
        context.equal(cases::quality(run, item.index), item.quality,
                      item.name + ": primitive quality (section 6.3, allowance 4)");
    }
    context.equal(run.output.links[0].late, int64_t(1), "late hits counted on link 0");
    context.equal(run.output.links[0].hits, int64_t(12), "hits read on link 0");
}

// ----------------------------------------------------------------------------
// Frame checks: bad frames, lane lock and orbit flag
// ----------------------------------------------------------------------------

TEST(frame_checks)
{
    Plan plan;
    const int64_t orbit1 = plan.orbit + reference::kOrbit, orbit2 = orbit1 + reference::kOrbit;
    plan.length = orbit2 + 600;
    using stimulus::Corruption;
    plan.links[0].corrupt[orbit1] = Corruption::kOrbitFlag;       // flag cleared at count 0
    plan.links[0].corrupt[5000] = Corruption::kOrbitFlag;         // flag set away from count 0
    for (int64_t index = 1000; index < 1003; ++index)
        plan.links[1].corrupt[index] = Corruption::kHeader;       // three invalid headers
    for (int64_t index = 1500; index < 1504; ++index)
        plan.links[2].corrupt[index] = Corruption::kHeader;       // four invalid headers
    place(plan, 2.0 * 24 + 0.3, 0.0, 1100);
    place(plan, 2.0 * 40 + 0.3, 0.0, 2000);
    place(plan, 10.3, 0.0, orbit1 + 100);
    place(plan, 10.3, 0.0, 6000);
    place(plan, 10.3, 0.0, orbit2 + 100);
    Run run = stimulus::execute(plan);

    // Frame counts by the rules of sections 3.5, 6.4 and 17.5
    int64_t read = plan.length - plan.sync - reference::kReadDelay;
    auto status = stimulus::frame_status(plan, plan.sync, read);
    for (int link = 0; link < 3; ++link) {
        int64_t bad = std::count(status[size_t(link)].begin(), status[size_t(link)].end(), reference::kBad);
        int64_t missing = std::count(status[size_t(link)].begin(), status[size_t(link)].end(), reference::kMissing);
        const dtbx::LinkCounters& counters = run.output.links[size_t(link)];
        context.equal(counters.bad, bad, "link " + std::to_string(link) + " bad frames");
        context.equal(counters.missing, missing, "link " + std::to_string(link) + " missing frames");
    }
    context.equal(run.output.links[0].bad, int64_t(2), "link 0: cleared orbit flag and misplaced orbit flag are bad");
    context.equal(run.output.links[0].missing, orbit2 - 5001,
                  "link 0: misplaced orbit flag searches again, relock at the second orbit frame after it");
    context.equal(run.output.links[1].bad + run.output.links[1].missing, int64_t(3),
                  "link 1: three invalid headers in a row are three bad frames, the lane stays locked");
    context.equal(run.output.links[2].missing, orbit1 - 1504,
                  "link 2: four invalid headers in a row make the lane search, relock at the next orbit frame "
                  "at or after r + 256");
    context.equal(run.output.links[2].relocks, int64_t(1), "link 2 relocks");

    stimulus::compare(context, run, plan.sync + 40, plan.length - 80, "frame checks");
    context.equal(cases::quality(run, 1100), 2, "link 1 track after three invalid headers");
    const dtbx::Primitive* lost = run.primitive(2000);
    context.check(lost && lost->quality == 0 && lost->link_flag, "link 2 track while link 2 relocks is lost and flagged");
    context.equal(cases::quality(run, orbit1 + 100), 2, "link 0 track after the cleared orbit flag");
    const dtbx::Primitive* searching = run.primitive(6000);
    context.check(searching && searching->quality == 0 && searching->link_flag,
                  "link 0 track while link 0 searches is lost and flagged");
    context.equal(cases::quality(run, orbit2 + 100), 2, "link 0 track after the relock");
}

// ----------------------------------------------------------------------------
// Mirror laterality as straight as the true one
// ----------------------------------------------------------------------------

TEST(mirror_laterality)
{
    // A 0 degree track midway between the wires of cells 10 and 11 has four
    // equal drift times in shape entry 4, so its true laterality LRLR (lane
    // 2) and the mirror RRLL (lane 1) are both exactly straight. The mirror
    // comes first in the entry with a t0 about 61 eighths earlier, so only
    // the later-t0 tie rule keeps the true laterality (design review S1).
    const int64_t n = 600;
    const int group = 5;
    Plan plan;
    plan.length = n + 150;
    plan.config.trace = true;
    stimulus::TrackHits track = place(plan, 21.5, 0.0, n, -1, 0);
    auto c = crossings_of(track);
    context.check(c[0] == c[1] && c[1] == c[2] && c[2] == c[3], "all four hits in one crossing");
    context.check(track.crossing[0].cell == 11 && track.crossing[1].cell == 10, "cells 11 and 10, entry 4");
    Run run = stimulus::execute(plan);
    stimulus::compare(context, run, n - 20, n + 20, "mirror laterality");
    stimulus::compare_applications(context, run, "mirror laterality");

    int found = 0;
    int64_t mirror = n;
    for (const reference::Issue& issue : run.predicted.issues) {
        if (issue.group != group || issue.entry != 4 || issue.crossing + run.sync != c[0])
            continue;
        ++found;
        mirror = issue.bin[1] + run.sync;
        context.check(issue.status[1] == reference::kKept && issue.status[2] == reference::kKept,
                      "RRLL and LRLR both kept by the rules (section 8.4)");
        context.check(issue.solution[2] && !issue.solution[1], "the later t0 of two equally straight lateralities "
                                                                "goes on, by the rules (section 8.4)");
        context.check(issue.bin[1] + run.sync < n - 1 && issue.bin[2] + run.sync == n,
                      "RRLL lands before the track's crossing, LRLR at it, by the rules");
        context.check(issue.cycle + 6 <= 2 * (issue.bin[1] + reference::kReadout) - 1,
                      "RRLL's bin is still open when the job's solution is applied, so the tie decides "
                      "(sections 8.4, 8.7)");
    }
    context.equal(found, 1, "four-layer job of entry 4 in group 5 by the rules");
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kIssue && record.group == group && record.entry == 4) {
            context.equal(record.lane_residual[1], 0, "RRLL residual in the model");
            context.equal(record.lane_residual[2], 0, "LRLR residual in the model");
            context.check(record.lane_t0[2] > record.lane_t0[1], "LRLR has the later t0 in the model");
        }
    const dtbx::Primitive* got = run.primitive(n);
    context.check(got && got->quality == 2 && got->group == group,
                  "four-layer primitive of group 5 at the track's crossing (section 8.4, design review S1), got " +
                      (got ? stimulus::describe(got->word) : std::string("none")));
    // Ghost entry against the read of the copy's bin
    for (const reference::Application& application : run.predicted.applications)
        if (application.group == group && application.bin + run.sync == n && application.rank >= 32)
            context.note("mirror laterality: four-layer solution applied in cycle " +
                         std::to_string(application.cycle + 2 * run.sync) + ", mirror bin " +
                         std::to_string(mirror) + " read in cycle " +
                         std::to_string(2 * (mirror + reference::kReadout)) + " (sections 8.5, 9)");
    for (int64_t index : cases::primitives(run, n - 20, n + 20))
        context.note("mirror laterality: primitive at " + std::to_string(index) + " " +
                     stimulus::describe(run.primitive(index)->word) + ", track at " + std::to_string(n));
}

// ----------------------------------------------------------------------------
// Mirror laterality whose bin is already read
// ----------------------------------------------------------------------------

TEST(mirror_late_bin)
{
    // A track close to that of mirror_laterality, at 0.75 degrees and half a
    // crossing later. The mirror RRLL is now strictly straighter than LRLR,
    // but it lands in bin t - 16, which is read before the job's solution is
    // applied, so it does not compete and LRLR goes on (section 8.4). The
    // three-layer copy in the mirror's bin leaves as well, because the ghost
    // entry is written after that bin is read (section 9).
    const int64_t n = 600;
    const int group = 5;
    Plan plan;
    plan.length = n + 150;
    plan.config.trace = true;
    stimulus::TrackHits track = place(plan, 21.49, 0.75, n, -1, 4);
    auto c = crossings_of(track);
    context.check(c[0] == c[1] && c[1] == c[2] && c[2] == c[3], "all four hits in one crossing");
    context.check(track.crossing[0].cell == 11 && track.crossing[1].cell == 10, "cells 11 and 10, entry 4");
    Run run = stimulus::execute(plan);
    stimulus::compare(context, run, n - 20, n + 20, "mirror late bin");
    stimulus::compare_applications(context, run, "mirror late bin");

    int found = 0;
    int64_t mirror = n;
    for (const reference::Issue& issue : run.predicted.issues) {
        if (issue.group != group || issue.entry != 4 || issue.crossing + run.sync != c[0])
            continue;
        ++found;
        mirror = issue.bin[1] + run.sync;
        context.check(issue.status[1] == reference::kKept && issue.status[2] == reference::kKept,
                      "RRLL and LRLR both kept by the rules (section 8.4)");
        context.equal(mirror, c[0] - 16, "RRLL lands in bin t - 16");
        context.check(issue.cycle + 6 > 2 * (issue.bin[1] + reference::kReadout) - 1,
                      "RRLL's bin is read before the job's solution is applied (section 8.7)");
        context.check(issue.solution[2] && !issue.solution[1], "LRLR goes on, RRLL does not compete (section 8.4)");
    }
    context.equal(found, 1, "four-layer job of entry 4 in group 5 by the rules");
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kIssue && record.group == group && record.entry == 4)
            context.check(record.lane_residual[1] < record.lane_residual[2],
                          "RRLL is strictly straighter than LRLR in the model, residuals " +
                              std::to_string(record.lane_residual[1]) + " and " +
                              std::to_string(record.lane_residual[2]));
    context.equal(run.predicted.engines[size_t(group)].late, int64_t(0), "no solution dropped as late");

    const dtbx::Primitive* got = run.primitive(n);
    context.check(got && got->quality == 2 && got->group == group,
                  "four-layer primitive of group 5 at the track's crossing, got " +
                      (got ? stimulus::describe(got->word) : std::string("none")));
    for (int64_t index : cases::primitives(run, n - 20, n + 20))
        context.note("mirror late bin: primitive at " + std::to_string(index) + " " +
                     stimulus::describe(run.primitive(index)->word) + ", track at " + std::to_string(n) +
                     ", mirror bin " + std::to_string(mirror));
}

// ----------------------------------------------------------------------------
// Equal-rank ghost copy in the neighbour group
// ----------------------------------------------------------------------------

TEST(neighbour_ghost)
{
    // Cells 20, 20, 21, 20 on layers 0 to 3 with the layer 2 hit last. Groups
    // 9 and 10 both form the three-layer copy of layers 0, 1 and 3 in cell 20
    // before the layer 2 hit arrives. Only group 10 gets the four-layer
    // solution, two bins later, and its ghost entry marks its own copy. The
    // copy of group 9 is dropped by the ghost clause of rule 2 alone, because
    // the former rule kept it against the higher group (design review S3).
    const int64_t n = 600;
    const int lower = 9, upper = 10;
    Plan plan;
    plan.length = n + 150;
    plan.config.trace = true;
    stimulus::TrackHits track = place(plan, 40.84, 10.0, n, -1, 0);
    auto c = crossings_of(track);
    context.check(track.crossing[0].cell == 20 && track.crossing[1].cell == 20 && track.crossing[2].cell == 21 &&
                      track.crossing[3].cell == 20,
                  "cells 20, 20, 21, 20 on layers 0 to 3");
    context.check(c[2] > c[0] && c[2] > c[1] && c[2] > c[3], "layer 2 hit in the latest crossing");
    Run run = stimulus::execute(plan);
    stimulus::compare(context, run, n - 20, n + 20, "neighbour ghost");
    stimulus::compare_applications(context, run, "neighbour ghost");

    // The copy by the rules
    const reference::CandidateRecord* copy = nullptr;
    const reference::CandidateRecord* ghost = nullptr;
    for (const reference::CandidateRecord& record : run.predicted.candidates) {
        int64_t bin = record.n + run.sync;
        if (bin >= n - 16 && bin <= n - 2 && record.group == lower && record.rank == 17 && !record.ghost)
            copy = &record;
    }
    if (!context.check(copy != nullptr, "three-layer copy of group 9 two or more bins before the track, by the rules"))
        return;
    int64_t m = copy->n + run.sync;
    for (const reference::CandidateRecord& record : run.predicted.candidates) {
        int64_t bin = record.n + run.sync;
        if (record.group == upper && bin == m)
            ghost = &record;
        bool neighbour = record.group == lower - 1 || (record.group == upper && bin != m);
        if (neighbour && bin >= m - 1 && bin <= m + 1)
            context.check(record.rank < copy->rank, "no other neighbour candidate of equal or higher rank near bin " +
                                                        std::to_string(m) + " (group " + std::to_string(record.group) +
                                                        ", bin " + std::to_string(bin) + ")");
        if (record.group == lower && (bin == m - 1 || bin == m + 1))
            context.check(record.rank < copy->rank, "no candidate of group 9 of equal or higher rank next to bin " +
                                                        std::to_string(m));
    }
    context.check(ghost && ghost->ghost && ghost->rank == copy->rank,
                  "group 10 holds the copy in bin " + std::to_string(m) + " as a ghost of equal rank (section 8.5)");
    context.check(copy->dropped, "the copy of group 9 in bin " + std::to_string(m) +
                                     " is dropped, its neighbour's candidate being a ghost (section 9, rule 2)");

    // What the model sends
    const dtbx::Primitive* dropped = run.primitive(m);
    context.check(dropped && dropped->quality == 0,
                  "no primitive at crossing index " + std::to_string(m) + ", got " +
                      (dropped ? stimulus::describe(dropped->word) : std::string("none")));
    const dtbx::Primitive* got = run.primitive(n);
    context.check(got && got->quality == 2 && got->group == upper,
                  "four-layer primitive of group 10 at the track's crossing, got " +
                      (got ? stimulus::describe(got->word) : std::string("none")));
    context.equal(int(cases::primitives(run, n - 20, n + 20).size()), 1, "primitives within 20 crossings");

    // The track of the review itself, for the record. There group 10 forms
    // the copy only with the layer 0 hit, after its four-layer job, and the
    // job is cut at the issue deadline, so no ghost copy exists in group 10.
    Plan review;
    review.length = n + 150;
    stimulus::TrackHits own = place(review, 40.84, 15.5, n, -1, 2);
    Run second = stimulus::execute(review);
    stimulus::compare(context, second, n - 20, n + 20, "review track");
    std::string times;
    for (int layer = 0; layer < 4; ++layer)
        times += " l" + std::to_string(layer) + " c" + std::to_string(own.crossing[size_t(layer)].cell) + " " +
                 std::to_string(own.time[size_t(layer)] - 8 * n);
    context.note("review track, 15.5 degrees, hits (eighths from crossing index " + std::to_string(n) + ")" + times +
                 ", cut jobs in group 10: " + std::to_string(second.predicted.engines[size_t(upper)].cut));
    for (int64_t index : cases::primitives(second, n - 20, n + 20))
        context.note("review track: primitive at " + std::to_string(index) + " " +
                     stimulus::describe(second.primitive(index)->word));
}
