// ============================================================================
// candidates.cpp  Engine candidates and event counters against the model
// ============================================================================

#include "candidates.h"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr int kGroups = dtbx::kGroups;
constexpr int kCandNBits = 28;
constexpr int kCandN1Bits = 22;
constexpr size_t kReportLines = 24;

uint32_t field(const uint32_t* words, int lsb, int width)
{
    uint64_t pair = words[lsb / 32];
    if (lsb % 32 + width > 32)
        pair |= uint64_t(words[lsb / 32 + 1]) << 32;
    return uint32_t(pair >> (lsb % 32)) & ((1u << width) - 1);
}

int64_t key(int64_t crossing, int group)
{
    return crossing * kGroups + group;
}

std::string describe(int rank, int angle, uint16_t hits, bool ghost, bool with_angle)
{
    char text[80];
    if (rank == 0 && hits == 0 && !ghost)
        return "none";
    if (with_angle)
        std::snprintf(text, sizeof text, "q%d c%d a%d hits %04x%s", rank >> 4, rank & 15,
                      (angle & 16) ? (angle & 31) - 32 : angle & 31, unsigned(hits), ghost ? " ghost" : "");
    else
        std::snprintf(text, sizeof text, "q%d c%d hits %04x", rank >> 4, rank & 15, unsigned(hits));
    return text;
}

// Crossings at which the model clears the engines for a resync, replayed
// from the timing words as the decoder takes them
std::vector<int64_t> resync_clears(const std::vector<uint8_t>& timing, int64_t sync)
{
    std::vector<int64_t> clears;
    bool pending = false;
    int64_t at = 0;
    for (int64_t index = sync; index < int64_t(timing.size()); ++index) {
        int64_t count = index - sync;
        if (pending && count == at) {
            clears.push_back(at + sync);
            pending = false;
        }
        uint8_t word = timing[size_t(index)];
        bool parity = __builtin_popcount(word & 15) % 2 == 0;
        if (parity && (word & 2) && !pending) {
            pending = true;
            int64_t decoded = count + 3;
            at = (decoded + dtbx::kOrbitLength - 1) / dtbx::kOrbitLength * dtbx::kOrbitLength;
        }
    }
    return clears;
}

}  // namespace

const char* event_name(int kind)
{
    static const char* names[] = {"overflow", "cut", "displaced", "out_of_window", "ghost", "queue_full", "late"};
    return kind >= 0 && kind < kEngineEvents ? names[kind] : "?";
}

// The j and parity of a layer without a hit are not defined (Design
// Specification, 8.5), so only the nibbles of present layers are kept
uint16_t present_hits(uint32_t word)
{
    uint16_t hits = 0;
    for (int layer = 0; layer < 4; ++layer)
        if ((word >> (4 * layer + 3)) & 1)
            hits = uint16_t(hits | (word & (0xfu << (4 * layer))));
    return hits;
}

CandidateWord decode_cand_n(uint32_t word)
{
    CandidateWord c;
    c.ghost = (word >> 27) & 1;
    c.rank = int(word >> 21) & 63;
    c.angle = int(word >> 16) & 31;
    c.hits = present_hits(word);
    return c;
}

CandidateWord decode_cand_n1(uint32_t word)
{
    CandidateWord c;
    c.rank = int(word >> 16) & 63;
    c.hits = present_hits(word);
    return c;
}

// ============================================================================
// Sampling
// ============================================================================

void EngineProbe::candidates(int64_t crossing, const uint32_t* cand_n, const uint32_t* cand_n1)
{
    for (int g = 0; g < kGroups; ++g) {
        uint32_t n = field(cand_n, kCandNBits * g, kCandNBits);
        uint32_t n1 = field(cand_n1, kCandN1Bits * g, kCandN1Bits);
        if (n != 0 || n1 != 0)
            samples.push_back({crossing, g, n, n1});
    }
}

void EngineProbe::events(int64_t cycle, const uint32_t* words)
{
    ++cycles_sampled;
    int64_t event = cycle - 1;
    int64_t crossing = event >= 0 ? event / 2 : -1 - (-event - 1) / 2;
    for (int word = 0; word < (kEngineEvents * kGroups + 31) / 32; ++word) {
        for (uint32_t bits = words[word]; bits != 0; bits &= bits - 1) {
            int bit = 32 * word + __builtin_ctz(bits);
            pulses.push_back({crossing, bit % kGroups, bit / kGroups});
        }
    }
}

// ============================================================================
// Comparison
// ============================================================================

EngineResult compare_engines(const EngineProbe& probe, const std::vector<ModelSpan>& spans,
                             const std::vector<uint8_t>& timing, const std::vector<bool>& skip, int delay,
                             int64_t crossings, const std::vector<std::pair<int, int>>& required)
{
    EngineResult result;
    bool counters_compared = false;
    auto note = [&](std::vector<std::string>& lines, const std::string& line) {
        if (lines.size() < kReportLines)
            lines.push_back(line);
    };

    std::map<int64_t, const EngineProbe::Candidates*> design;
    for (const auto& sample : probe.samples)
        design[key(sample.crossing, sample.group)] = &sample;

    for (const ModelSpan& span : spans) {
        const dtbx::Output& model = *span.output;
        if (model.sync_crossing < 0)
            continue;

        // model records by readout crossing and group
        std::map<int64_t, const dtbx::TraceRecord*> readout, vote;
        std::map<int64_t, std::vector<std::pair<int64_t, int>>> accumulated;   // by bin: cycle, rank
        for (const auto& record : model.trace) {
            if (record.kind == dtbx::TraceRecord::kReadout)
                readout[key(record.cycle / 2, record.group)] = &record;
            else if (record.kind == dtbx::TraceRecord::kVote)
                vote[key(record.cycle / 2, record.group)] = &record;
            else if (record.kind == dtbx::TraceRecord::kAccumulate)
                accumulated[key(record.crossing, record.group)].push_back({record.cycle, int(record.value)});
        }
        std::vector<int64_t> clears = resync_clears(timing, model.sync_crossing);

        int64_t first = std::max(span.first, model.sync_crossing);
        int64_t end = std::min(span.end, crossings);
        for (int64_t c = first; c < end; ++c) {
            if (c < int64_t(skip.size()) && skip[size_t(c)])
                continue;
            int64_t n = c - delay;

            // a resync clear at C0 acts after the readout of C0
            int64_t cleared = 0;
            for (int64_t clear : clears)
                if (clear < c)
                    cleared = 2 * clear;

            for (int g = 0; g < kGroups; ++g) {
                ++result.readouts;

                // bin n from the readout record
                CandidateWord want;
                auto found = readout.find(key(c, g));
                if (found != readout.end()) {
                    const dtbx::TraceRecord& record = *found->second;
                    if (record.crossing != n) {
                        ++result.model_errors;
                        note(result.lines, "ERROR model readout at crossing " + std::to_string(c) + " is of bin " +
                                               std::to_string(record.crossing) + ", not " + std::to_string(n));
                    }
                    want.rank = record.jobs;
                    want.angle = record.entry & 31;
                    want.hits = uint16_t(record.value);
                    want.ghost = record.slot != 0;
                }

                // bin n + 1 from its last application before cycle 2C, its
                // hits from the next readout when no raise came between
                CandidateWord want1;
                bool hits_known = true;
                auto applied = accumulated.find(key(n + 1, g));
                if (applied != accumulated.end())
                    for (const auto& entry : applied->second)
                        if (entry.first <= 2 * c - 1 && entry.first >= cleared)
                            want1.rank = entry.second;
                if (want1.rank != 0) {
                    auto next = readout.find(key(c + 1, g));
                    if (next != readout.end() && next->second->crossing == n + 1 &&
                        next->second->jobs >> 4 == want1.rank >> 4)
                        want1.hits = uint16_t(next->second->value);
                    else
                        hits_known = false;
                }
                auto voted = vote.find(key(c, g));
                if (voted != vote.end() && voted->second->combo != want1.rank) {
                    ++result.model_errors;
                    note(result.lines, "ERROR model bin " + std::to_string(n + 1) + " group " + std::to_string(g) +
                                           ": rank " + std::to_string(want1.rank) +
                                           " from the applications, the vote record has " +
                                           std::to_string(voted->second->combo));
                }

                CandidateWord got, got1;
                auto sample = design.find(key(c, g));
                if (sample != design.end()) {
                    got = decode_cand_n(sample->second->n);
                    got1 = decode_cand_n1(sample->second->n1);
                }
                if (want.rank != 0 || got.rank != 0 || got.ghost || got.hits != 0 || want1.rank != 0 ||
                    got1.rank != 0 || got1.hits != 0)
                    ++result.candidates;
                if (!hits_known)
                    ++result.n1_rank_only;

                // An empty bin presents no angle or hits (Design
                // Specification, 8.5), so they are compared under a rank only
                std::string kind;
                if (got.rank != want.rank)
                    kind = "bin n rank";
                else if (want.rank != 0 && got.hits != want.hits)
                    kind = "bin n hits";
                else if (want.rank != 0 && got.angle != want.angle)
                    kind = "bin n angle";
                else if (got.ghost != want.ghost)
                    kind = "ghost flag";
                else if (got1.rank != want1.rank)
                    kind = "bin n+1 rank";
                else if (hits_known && want1.rank != 0 && got1.hits != want1.hits)
                    kind = "bin n+1 hits";
                if (kind.empty())
                    continue;

                ++result.mismatches;
                std::string line = "MISMATCH candidate crossing " + std::to_string(c) + " group " +
                                   std::to_string(g) + " bin " + std::to_string(n) + ": expected " +
                                   describe(want.rank, want.angle, want.hits, want.ghost, true) + " / " +
                                   (hits_known ? describe(want1.rank, 0, want1.hits, false, false)
                                               : "q" + std::to_string(want1.rank >> 4) + " c" +
                                                     std::to_string(want1.rank & 15) + " hits unknown") +
                                   ", got " + describe(got.rank, got.angle, got.hits, got.ghost, true) + " / " +
                                   describe(got1.rank, 0, got1.hits, false, false);
                note(result.lines, line);
                if (result.kinds[kind]++ == 0)
                    result.first_of_kind[kind] = line;
            }
        }

        // event counters from the count start of this run
        if (!span.counters)
            continue;
        counters_compared = true;
        std::array<std::array<long, kEngineEvents>, kGroups> counted {};
        for (const auto& pulse : probe.pulses)
            if (pulse.crossing >= model.sync_crossing && pulse.crossing < span.counters_end)
                ++counted[size_t(pulse.group)][size_t(pulse.kind)];
        std::array<long, kEngineEvents> model_total {}, design_total {};
        for (int g = 0; g < kGroups; ++g) {
            const dtbx::EngineCounters& e = model.engines[size_t(g)];
            const int64_t expected[kEngineEvents] = {e.overflow, e.cut,        e.displaced, e.out_of_window,
                                                     e.ghost,    e.queue_full, e.late};
            for (int kind = 0; kind < kEngineEvents; ++kind) {
                long got = counted[size_t(g)][size_t(kind)];
                model_total[size_t(kind)] += long(expected[kind]);
                design_total[size_t(kind)] += got;
                if (got == expected[kind])
                    continue;
                ++result.counter_mismatches;
                note(result.counter_lines, "MISMATCH engine " + std::to_string(g) + " " + event_name(kind) +
                                               ": model " + std::to_string(expected[kind]) + ", RTL " +
                                               std::to_string(got));
            }
        }
        for (const auto& need : required) {
            const dtbx::EngineCounters& e = model.engines[size_t(need.second)];
            const int64_t expected[kEngineEvents] = {e.overflow, e.cut,        e.displaced, e.out_of_window,
                                                     e.ghost,    e.queue_full, e.late};
            if (expected[need.first] > 0 && counted[size_t(need.second)][size_t(need.first)] > 0)
                continue;
            ++result.unmet;
            note(result.counter_lines, "MISSING engine " + std::to_string(need.second) + " " +
                                           event_name(need.first) + ": the case requires at least one");
        }

        // groups of the rare events
        for (int kind : {int(kOverflow), int(kQueueFull), int(kLate)}) {
            std::string groups;
            for (int g = 0; g < kGroups; ++g)
                if (counted[size_t(g)][size_t(kind)] != 0)
                    groups += " " + std::to_string(g) + " (" + std::to_string(counted[size_t(g)][size_t(kind)]) + ")";
            if (!groups.empty())
                note(result.counter_lines, std::string("RTL ") + event_name(kind) + " in groups" + groups);
        }

        std::string totals;
        for (int kind = 0; kind < kEngineEvents; ++kind)
            totals += std::string(kind ? ", " : "") + event_name(kind) + " " +
                      std::to_string(design_total[size_t(kind)]) + "/" + std::to_string(model_total[size_t(kind)]);
        result.counter_lines.insert(result.counter_lines.begin(),
                                    "engine events from crossing " + std::to_string(model.sync_crossing) +
                                        ", RTL/model over 24 engines: " + totals);
    }

    if (!counters_compared && !required.empty()) {
        result.unmet += long(required.size());
        note(result.counter_lines, "MISSING required engine events: no model run covers the end of the case");
    }

    // nothing is released before the count starts
    if (!spans.empty() && spans.front().output->sync_crossing >= 0)
        for (const auto& pulse : probe.pulses)
            if (pulse.crossing < spans.front().output->sync_crossing && ++result.early_pulses <= 3)
                note(result.counter_lines, "MISMATCH engine " + std::to_string(pulse.group) + " " +
                                               event_name(pulse.kind) + " pulse in crossing " +
                                               std::to_string(pulse.crossing) + ", before the count start");
    return result;
}

}  // namespace tb
