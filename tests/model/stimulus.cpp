// ============================================================================
// stimulus.cpp  Front-end frames, timing stream and model runs
// ============================================================================

#include "stimulus.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <iterator>
#include <map>
#include <set>
#include <tuple>

#include "reference.h"

namespace stimulus {

using reference::modulo;

namespace {

int position(int64_t index, int64_t orbit) { return int(modulo(index - orbit, reference::kOrbit)); }

dtbx::Frame corrupted(const dtbx::Frame& frame, Corruption kind, int orbit_position)
{
    dtbx::Frame result = frame;
    switch (kind) {
    case Corruption::kCrc: {
        uint32_t payload = (frame.valid ? frame.hit : 0) ^ 1u;
        result.valid = true;
        result.hit = payload;
        result.lanes = reference::encode_lanes(true, frame.orbit, payload, orbit_position);
        break;
    }
    case Corruption::kHeader:
        result.lanes[0] = uint8_t(result.lanes[0] & 0x3f);
        break;
    case Corruption::kLaneMismatch:
        result.lanes[2] = uint8_t(result.lanes[2] ^ 0xc0);
        break;
    case Corruption::kOrbitFlag:
        result.orbit = !frame.orbit;
        result.lanes[1] = uint8_t(result.lanes[1] ^ 0xc0);
        result.lanes[3] = uint8_t(result.lanes[3] ^ 0xc0);
        break;
    }
    return result;
}

}  // namespace

const dtbx::Primitive* Run::primitive(int64_t index) const
{
    auto found = primitives.find(index);
    return found == primitives.end() ? nullptr : &found->second;
}

const reference::Primitive* Run::expected(int64_t index, bool unaged) const
{
    const reference::Result& result = unaged ? predicted_unaged : predicted;
    int64_t n = index - sync;
    if (n < 0 || n >= int64_t(result.primitives.size()))
        return nullptr;
    return &result.primitives[size_t(n)];
}

TrackHits exact_track(double x0, double angle_deg, int64_t t0_eighths)
{
    TrackHits track;
    track.crossing = reference::trace(x0, angle_deg);
    for (int layer = 0; layer < 4; ++layer) {
        double drift = reference::kMaxDrift * track.crossing[size_t(layer)].distance;
        track.time[size_t(layer)] = t0_eighths + int64_t(std::floor(drift));
    }
    return track;
}

void add_track(Plan& plan, const TrackHits& track, int skip_layer)
{
    for (int layer = 0; layer < 4; ++layer) {
        if (layer == skip_layer || !track.crossing[size_t(layer)].inside)
            continue;
        plan.hits.push_back(PlacedHit{layer, track.crossing[size_t(layer)].cell, track.time[size_t(layer)]});
    }
}

std::array<std::vector<uint8_t>, dtbx::kLinks> frame_status(const Plan& plan, int64_t sync, int64_t frames)
{
    using reference::kGood;
    using reference::kBad;
    using reference::kMissing;
    std::array<std::vector<uint8_t>, dtbx::kLinks> status;
    for (int link = 0; link < dtbx::kLinks; ++link) {
        const LinkPlan& lp = plan.links[size_t(link)];
        std::vector<uint8_t> list(size_t(frames), kGood);
        auto at = [&](int64_t index) -> int64_t { return index - lp.shift - sync; };
        auto mark = [&](int64_t frame, uint8_t value) {
            if (frame >= 0 && frame < frames)
                list[size_t(frame)] = value;
        };
        auto relock = [&](int64_t first, int64_t clean) {
            int64_t back = clean + dtbx::kRelockFrames;
            int64_t orbit_frame = plan.orbit + reference::floor_div(back - plan.orbit + reference::kOrbit - 1,
                                                                    reference::kOrbit) * reference::kOrbit;
            for (int64_t index = first; index < orbit_frame; ++index)
                mark(at(index), kMissing);
        };

        // Late frames miss their read crossing, early ones wait in the FIFO.
        // An early link's frames that arrive before the count start are
        // drained, so its first frames on the count are missing.
        if (lp.shift > 0)
            std::fill(list.begin(), list.end(), kMissing);
        for (int64_t frame = 0; frame < -int64_t(lp.shift); ++frame)
            mark(frame, kMissing);

        for (const auto& [index, kind] : lp.corrupt) {
            mark(at(index), kBad);
            bool orbit_frame = modulo(index - lp.shift - plan.orbit, reference::kOrbit) == 0;
            if (kind == Corruption::kOrbitFlag && !orbit_frame)
                relock(index + 1, index + 1);
        }

        // Invalid headers in a row. A lost frame has them on every lane and a
        // header corruption on lane 0 only. Each such frame is bad until one
        // lane has seen four in a row, and the link then searches from the
        // next frame, clean after the last invalid frame of the run.
        std::map<int64_t, bool> invalid;
        for (const auto& [index, kind] : lp.corrupt)
            if (kind == Corruption::kHeader)
                invalid[index] = false;
        for (const auto& [first, end] : lp.lost)
            for (int64_t index = first; index < end; ++index)
                invalid[index] = true;
        int64_t previous = -10;
        int lane_zero = 0, every_lane = 0;
        for (auto entry = invalid.begin(); entry != invalid.end();) {
            auto [index, all] = *entry;
            if (index != previous + 1)
                lane_zero = every_lane = 0;
            previous = index;
            ++lane_zero;
            every_lane = all ? every_lane + 1 : 0;
            mark(at(index), kBad);
            ++entry;
            if (std::max(lane_zero, every_lane) < reference::kUnlock)
                continue;
            int64_t clean = index + 1;
            while (entry != invalid.end() && entry->first == clean) {
                ++clean;
                ++entry;
            }
            relock(index + 1, clean);
            previous = -10;
        }
        status[size_t(link)] = list;
    }
    return status;
}

Run execute(const Plan& plan)
{
    Run run;
    run.plan = plan;
    const int64_t length = plan.length;

    // Front-end queues, one hit per frame, oldest first
    std::array<std::vector<PlacedHit>, dtbx::kLinks> queue;
    std::array<std::map<int64_t, PlacedHit>, dtbx::kLinks> forced;
    for (const PlacedHit& hit : plan.hits) {
        if (hit.frame >= 0)
            forced[size_t(hit.cell / 16)][hit.frame] = hit;
        else
            queue[size_t(hit.cell / 16)].push_back(hit);
    }
    for (int link = 0; link < dtbx::kLinks; ++link) {
        auto& list = queue[size_t(link)];
        std::stable_sort(list.begin(), list.end(), [](const PlacedHit& a, const PlacedHit& b) {
            if (a.time != b.time)
                return a.time < b.time;
            return a.layer != b.layer ? a.layer < b.layer : a.cell < b.cell;
        });
        const LinkPlan& lp = plan.links[size_t(link)];
        std::vector<dtbx::Frame> transmitted(static_cast<size_t>(length));
        size_t head = 0;
        for (int64_t frame = 0; frame < length; ++frame) {
            dtbx::Frame& out = transmitted[size_t(frame)];
            int where = position(frame, plan.orbit);
            out.orbit = where == 0;
            while (head < list.size() && list[head].time / 8 < frame - reference::kAllowance) {
                ++run.unsent;
                ++head;
            }
            auto pinned = forced[size_t(link)].find(frame);
            bool take = pinned != forced[size_t(link)].end() || (head < list.size() && list[head].time / 8 <= frame);
            if (take) {
                const PlacedHit& hit = pinned != forced[size_t(link)].end() ? pinned->second : list[head++];
                int64_t crossing = hit.time / 8;
                out.valid = true;
                out.hit = reference::hit_word(hit.layer, hit.cell % 16, position(crossing, plan.orbit),
                                              int(hit.time % 8));
                run.sent.push_back(Sent{link, hit.layer, hit.cell, hit.time, frame});
            }
            out.lanes = reference::encode_lanes(out.valid, out.orbit, out.hit, where);
        }
        run.unsent += int64_t(list.size() - head);

        // Arrival with the link phase, losses and corrupted frames
        std::vector<dtbx::Frame>& frames = run.frames[size_t(link)];
        frames.resize(size_t(length));
        for (int64_t index = 0; index < length; ++index) {
            int64_t frame = index - lp.shift;
            dtbx::Frame out;
            if (frame >= 0 && frame < length) {
                out = transmitted[size_t(frame)];
            } else {
                out.orbit = position(frame, plan.orbit) == 0;
                out.lanes = reference::encode_lanes(false, out.orbit, 0, position(frame, plan.orbit));
            }
            auto corrupt = lp.corrupt.find(index);
            if (corrupt != lp.corrupt.end())
                out = corrupted(out, corrupt->second, position(frame, plan.orbit));
            for (const auto& [first, end] : lp.lost)
                if (index >= first && index < end)
                    out.state = dtbx::FrameState::kLost;
            frames[size_t(index)] = out;
        }
    }

    // Timing stream
    run.timing.assign(size_t(length), 0);
    for (int64_t index = 0; index < length; ++index) {
        bool orbit = index >= plan.orbit && position(index, plan.orbit) == 0;
        bool accept = std::count(plan.accepts.begin(), plan.accepts.end(), index) > 0;
        bool resync = std::count(plan.resyncs.begin(), plan.resyncs.end(), index) > 0;
        uint8_t word = reference::timing_word(orbit, accept, resync);
        if (std::count(plan.parity_errors.begin(), plan.parity_errors.end(), index) > 0)
            word ^= 1;
        run.timing[size_t(index)] = word;
    }

    dtbx::DesignConfig config = plan.config;
    config.sync_crossing = plan.sync;
    if (plan.model) {
        run.output = dtbx::run_design(run.frames, run.timing, config);
        for (const dtbx::Primitive& primitive : run.output.primitives)
            run.primitives[primitive.crossing] = primitive;
    }

    // Prediction on the count of the model's start, or the third orbit word
    run.sync = plan.sync >= 0 ? plan.sync : plan.orbit + 2 * reference::kOrbit;
    if (plan.predict && run.sync < length) {
        reference::Input input;
        input.crossings = length - run.sync;
        input.status = frame_status(plan, run.sync, input.crossings + 64);
        input.wire_enable = config.wire_enable;
        for (int64_t index : plan.resyncs)
            if (index >= run.sync)
                input.resyncs.push_back(index - run.sync);
        for (const Sent& sent : run.sent) {
            const LinkPlan& lp = plan.links[size_t(sent.link)];
            int64_t arrival = sent.frame + lp.shift;
            if (arrival < 0 || arrival >= length)
                continue;
            reference::LinkHit hit;
            hit.link = sent.link;
            hit.layer = sent.layer;
            hit.cell = sent.cell;
            hit.crossing = sent.time / 8 - run.sync;
            hit.fine = int(sent.time % 8);
            hit.frame = sent.frame - run.sync;
            if (hit.frame >= 0)
                input.hits.push_back(hit);
        }
        run.predicted = reference::predict(input);
        input.ghost_age = false;
        run.predicted_unaged = reference::predict(input);
    }
    return run;
}

std::string describe(uint32_t word)
{
    int angle = int((word >> 12) & 31);
    if (angle >= 16)
        angle -= 32;
    char text[96];
    std::snprintf(text, sizeof text, "{q %u, group %u, angle %d, count %u, fine %u, link %u, sync %u, n%%8 %u}",
                  (word >> 22) & 3, (word >> 17) & 31, angle, (word >> 8) & 15, (word >> 5) & 7, (word >> 4) & 1,
                  (word >> 3) & 1, word & 7);
    return text;
}

void compare(harness::Context& context, const Run& run, int64_t first, int64_t last, const std::string& label)
{
    for (int64_t index = first; index <= last; ++index) {
        const reference::Primitive* expected = run.expected(index);
        const dtbx::Primitive* got = run.primitive(index);
        std::string rule = label + ", primitive word of crossing index " + std::to_string(index) +
                           " (sections 8 to 10)";
        if (!expected) {
            context.fail(rule + ": no prediction for this index");
            continue;
        }
        if (!got) {
            context.fail(rule + ": expected " + describe(expected->word) + ", got no primitive record");
            continue;
        }
        context.equal(describe(got->word), describe(expected->word), rule);
    }
}

void compare_applications(harness::Context& context, const Run& run, const std::string& label)
{
    using Key = std::tuple<int64_t, int, int64_t, int>;   // cycle, group, bin, rank after
    std::multiset<Key> model, rules;
    for (const dtbx::TraceRecord& record : run.output.trace)
        if (record.kind == dtbx::TraceRecord::kAccumulate)
            model.insert(Key{record.cycle, record.group, record.crossing, int(record.value)});
    for (const reference::Application& application : run.predicted.applications)
        if (!application.late)
            rules.insert(Key{application.cycle + 2 * run.sync, application.group, application.bin + run.sync,
                             application.rank});
    auto text = [](const Key& key) {
        return "cycle " + std::to_string(std::get<0>(key)) + ", group " + std::to_string(std::get<1>(key)) +
               ", bin " + std::to_string(std::get<2>(key)) + ", rank after " + std::to_string(std::get<3>(key));
    };
    std::vector<Key> missing, extra;
    std::set_difference(rules.begin(), rules.end(), model.begin(), model.end(), std::back_inserter(missing));
    std::set_difference(model.begin(), model.end(), rules.begin(), rules.end(), std::back_inserter(extra));
    for (size_t k = 0; k < missing.size() && k < 3; ++k)
        context.fail(label + ": solution applied at " + text(missing[k]) +
                     " by the rules, not in the model trace (section 8.5)");
    for (size_t k = 0; k < extra.size() && k < 3; ++k)
        context.fail(label + ": model trace applies a solution at " + text(extra[k]) +
                     ", not by the rules (section 8.5)");
    context.equal(int64_t(model.size()), int64_t(rules.size()), label + ": solutions applied (section 8.5)");
    context.equal(int64_t(missing.size() + extra.size()), int64_t(0),
                  label + ": applied solutions that differ in cycle, group, bin or rank");
}

void compare_counters(harness::Context& context, const Run& run, const std::string& label)
{
    struct Field {
        const char* name;
        int64_t dtbx::EngineCounters::*model;
        int64_t reference::Counts::*rules;
        const char* section;
    };
    const Field fields[] = {
        {"hit queue overflows", &dtbx::EngineCounters::overflow, &reference::Counts::overflow, "8.2"},
        {"hits with jobs cut", &dtbx::EngineCounters::cut, &reference::Counts::cut, "8.2"},
        {"store displacements", &dtbx::EngineCounters::displaced, &reference::Counts::displaced, "8.1"},
        {"lanes out of window", &dtbx::EngineCounters::out_of_window, &reference::Counts::out_of_window, "8.4"},
        {"ghost suppressions", &dtbx::EngineCounters::ghost, &reference::Counts::ghost, "8.5"},
        {"solutions dropped at a full solution queue", &dtbx::EngineCounters::queue_full,
         &reference::Counts::queue_full, "8.5"},
        {"late solutions dropped", &dtbx::EngineCounters::late, &reference::Counts::late, "8.5"},
    };
    for (const Field& field : fields) {
        int64_t model = 0, rules = 0;
        std::string groups;
        for (int g = 0; g < reference::kGroups; ++g) {
            int64_t a = run.output.engines[size_t(g)].*field.model;
            int64_t b = run.predicted.engines[size_t(g)].*field.rules;
            model += a;
            rules += b;
            if (a != b && groups.size() < 60)
                groups += " " + std::to_string(g) + ":" + std::to_string(a) + "/" + std::to_string(b);
        }
        context.equal(model, rules, label + ": " + field.name + " (section " + field.section + ")" +
                                        (groups.empty() ? "" : ", groups model/rules" + groups));
    }
}

}  // namespace stimulus
