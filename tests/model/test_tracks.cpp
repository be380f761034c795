// ============================================================================
// test_tracks.cpp  Clean straight tracks through the model
// ============================================================================

#include <cmath>
#include <string>
#include <vector>

#include "harness.h"
#include "reference.h"
#include "stimulus.h"

namespace {

struct Placed {
    int64_t index = 0;             // crossing index of the track
    int quality = 0;
    double angle = 0.0;
    std::string name;
};

std::string item_name(int entry, int lane)
{
    const reference::Entry& e = reference::entries()[size_t(entry)];
    std::string text = "entry " + std::to_string(entry) + " laterality " + std::to_string(lane) + " (";
    for (int layer = 0; layer < 4; ++layer)
        text += ((e.present >> layer) & 1) ? char('0' + e.offset[size_t(layer)]) : '-';
    text += ' ';
    for (int layer = 0; layer < 4; ++layer)
        text += !((e.present >> layer) & 1) ? '-' : ((e.sides[size_t(lane)] >> layer) & 1) ? 'R' : 'L';
    return text + ")";
}

// The model must follow the rules everywhere. A four-layer track within 30
// degrees must give quality 2 at its crossing. Other outcomes that the rules
// allow are noted.
struct Tally {
    int tracks = 0;
    int extra = 0;
    int missed = 0;
    std::vector<std::string> details;
};

void check_track(harness::Context& context, const stimulus::Run& run, const Placed& track, Tally& tally)
{
    ++tally.tracks;
    context.equal(run.unsent, int64_t(0), track.name + ": hits the front end could not send");
    stimulus::compare(context, run, track.index - 20, track.index + 20, track.name);
    const dtbx::Primitive* got = run.primitive(track.index);
    if (!context.check(got != nullptr, track.name + ": no primitive record at its crossing"))
        return;
    std::string rule = track.name + ": quality at the track's crossing index " + std::to_string(track.index);
    if (track.quality == 2 && std::fabs(track.angle) <= 30.0)
        context.equal(got->quality, track.quality, rule);
    else if (got->quality != track.quality && ++tally.missed)
        tally.details.push_back(rule + " is " + std::to_string(got->quality) + ", not " +
                                std::to_string(track.quality) + ", as the rules give");
    context.equal(int(got->link_flag) + 2 * int(got->sync_flag), 0, track.name + ": link and sync flags");
    bool seen = false;
    for (int64_t index = track.index - 20; index <= track.index + 20; ++index) {
        const dtbx::Primitive* other = run.primitive(index);
        if (index != track.index && other && other->quality != 0) {
            if (!seen)
                tally.details.push_back(track.name + ": further primitive at crossing index " +
                                        std::to_string(index) + " " + stimulus::describe(other->word) +
                                        ", as the rules give");
            seen = true;
        }
    }
    tally.extra += seen ? 1 : 0;
}

void summarize(harness::Context& context, const Tally& tally)
{
    context.note(std::to_string(tally.extra) + " of " + std::to_string(tally.tracks) +
                 " clean tracks give a further primitive within 20 crossings, " + std::to_string(tally.missed) +
                 " miss their quality at their crossing (three-layer or beyond 30 degrees)");
    for (const std::string& detail : tally.details)
        context.note(detail);
}

// One track alone in its own run, so no earlier state is involved
stimulus::Run run_alone(const stimulus::TrackHits& track, int64_t index, int skip)
{
    stimulus::Plan plan;
    plan.length = index + 120;
    stimulus::add_track(plan, track, skip);
    return stimulus::execute(plan);
}

}  // namespace

// ----------------------------------------------------------------------------
// Every item of the tables, realised by a straight track
// ----------------------------------------------------------------------------

TEST(clean_track_items)
{
    const reference::Survey& survey = reference::survey();
    Tally tally;
    int64_t index = 600;
    const int targets[4] = {2, 14, 30, 44};

    for (size_t entry = 0; entry < reference::entries().size(); ++entry) {
        const reference::Entry& e = reference::entries()[entry];
        int absent = -1;
        for (int layer = 0; layer < 4; ++layer)
            if (!((e.present >> layer) & 1))
                absent = layer;
        for (int lane = 0; lane < e.lateralities; ++lane) {
            reference::Pattern pat;
            pat.present = e.present;
            pat.offset = e.offset;
            pat.sides = e.sides[size_t(lane)];
            const reference::Realisation& best = survey.best[size_t(reference::pattern_key(pat))];
            const auto& spread = survey.spread[size_t(reference::pattern_key(pat))];
            if (!context.check(best.samples > 0, item_name(int(entry), lane) + " has no realising track"))
                continue;

            // The most central sample and three more from the spread
            std::vector<std::pair<double, double>> samples = {{best.x0, best.angle}};
            for (size_t k : {size_t(0), spread.size() / 2, spread.size() - 1})
                if (k < spread.size())
                    samples.push_back(spread[k]);
            while (samples.size() < 4)
                samples.push_back({best.x0, best.angle});

            for (int k = 0; k < 4; ++k) {
                auto [x_sample, angle] = samples[size_t(k)];
                auto sample = reference::trace(x_sample + 20.0, angle);
                int lowest = 1000;
                for (int layer = 0; layer < 4; ++layer)
                    if ((e.present >> layer) & 1)
                        lowest = std::min(lowest, sample[size_t(layer)].cell);
                int target = targets[k];
                double x0 = x_sample + 20.0 + 2.0 * (target - lowest);
                int64_t t0 = 8 * index + 4;
                stimulus::TrackHits track = stimulus::exact_track(x0, angle, t0);
                reference::Pattern check = reference::pattern(track.crossing, e.present);
                bool inside = true;
                for (int layer = 0; layer < 4; ++layer)
                    if ((e.present >> layer) & 1)
                        inside = inside && track.crossing[size_t(layer)].inside;
                if (!context.check(inside && reference::pattern_key(check) == reference::pattern_key(pat),
                                   item_name(int(entry), lane) + ": placed track does not realise the item"))
                    continue;
                Placed p;
                p.index = index;
                p.quality = e.four ? 2 : 1;
                p.angle = angle;
                p.name = item_name(int(entry), lane) + " at cell " + std::to_string(target) + ", x0 " +
                         std::to_string(x0) + ", angle " + std::to_string(angle);
                check_track(context, run_alone(track, index, absent), p, tally);
                index = 600 + (index - 600 + 37) % 400;
            }
        }
    }
    context.equal(tally.tracks, 74 * 4, "tracks run");
    summarize(context, tally);
}

// ----------------------------------------------------------------------------
// Tracks at 0, 15, 30 and -30 degrees across a cell
// ----------------------------------------------------------------------------

TEST(clean_track_angles)
{
    Tally tally;
    int64_t index = 600;
    const int cells[3] = {5, 15, 40};
    const double angles[4] = {0.0, 15.0, 30.0, -30.0};

    auto place = [&](double angle, double x0, int64_t at, const std::string& where) {
        stimulus::TrackHits track = stimulus::exact_track(x0, angle, 8 * at + 4);
        for (const auto& crossing : track.crossing)
            if (!context.check(crossing.inside, "track at " + std::to_string(angle) + " degrees, x0 " +
                                                    std::to_string(x0) + " inside the chamber"))
                return;
        Placed p;
        p.index = at;
        p.quality = 2;
        p.angle = angle;
        p.name = "track at " + std::to_string(int(angle)) + " degrees, x0 " + std::to_string(x0) + where;
        check_track(context, run_alone(track, at, -1), p, tally);
    };

    for (double angle : angles)
        for (int cell : cells)
            for (int k = 0; k < 12; ++k) {
                double x0 = 2.0 * cell + 2.0 * (k + 0.5) / 12.0 - 1.0;
                place(angle, x0, index, "");
                index = 600 + (index - 600 + 29) % 300;
            }

    // Hits that straddle an orbit boundary
    int64_t boundary = 300 + reference::kOrbit;
    for (double angle : angles)
        for (int64_t before : {2, 6, 12})
            place(angle, 2.0 * 20 + 0.37, boundary - before, ", hits across the orbit boundary");
    context.equal(tally.tracks, 4 * 3 * 12 + 12, "tracks run");
    summarize(context, tally);
}
