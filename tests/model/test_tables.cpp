// ============================================================================
// test_tables.cpp  Mean-timer tables against the cell geometry
// ============================================================================

#include <cmath>
#include <map>
#include <set>
#include <string>

#include "harness.h"
#include "reference.h"
#include "tables.h"

namespace {

namespace tables = dtbx::tables;
using reference::kMaxDrift;

std::string sides_text(int present, int sides)
{
    std::string text;
    for (int layer = 0; layer < 4; ++layer)
        text += !((present >> layer) & 1) ? '-' : ((sides >> layer) & 1) ? 'R' : 'L';
    return text;
}

std::string item_name(int entry, int lane)
{
    const reference::Entry& e = reference::entries()[size_t(entry)];
    std::string offsets;
    for (int layer = 0; layer < 4; ++layer)
        offsets += ((e.present >> layer) & 1) ? char('0' + e.offset[size_t(layer)]) : '-';
    return "entry " + std::to_string(entry) + " lane " + std::to_string(lane) + " (" + offsets + " " +
           sides_text(e.present, e.sides[size_t(lane)]) + ")";
}

int signed_field(uint64_t word, int low, int width)
{
    int value = int((word >> low) & ((1ull << width) - 1));
    return value >= (1 << (width - 1)) ? value - (1 << width) : value;
}

}  // namespace

// ----------------------------------------------------------------------------
// Counts, order and the generated words
// ----------------------------------------------------------------------------

TEST(table_contents)
{
    context.equal(tables::T_MAX, 122, "T_MAX in eighths (section 2)");
    context.equal(tables::RB, 20, "straightness bound RB (section 8.4)");
    context.equal(tables::SHAPE_ENTRIES, 28, "shape entries (section 8.6)");
    context.equal(tables::FOUR_ENTRIES, 8, "four-layer shape entries (section 8.6)");

    int four_items = 0, three_items = 0;
    bool three_seen = false;
    for (int entry = 0; entry < tables::SHAPE_ENTRIES; ++entry) {
        const auto& shape = tables::SHAPE[entry];
        int layers = __builtin_popcount(shape.present);
        context.equal(layers, shape.four ? 4 : 3, "layers of entry " + std::to_string(entry));
        if (!shape.four)
            three_seen = true;
        else
            context.check(!three_seen, "four-layer entry " + std::to_string(entry) +
                                           " after a three-layer one (section 8.3: four-layer shapes first)");
        int valid = 0, previous = -1;
        for (int lane = 0; lane < 4; ++lane) {
            const auto& item = tables::ITEM[entry][lane];
            if (!item.valid)
                continue;
            ++valid;
            context.check(lane == valid - 1, "item lanes of entry " + std::to_string(entry) + " not packed from lane 0");
            context.check(item.sides > previous, "lateralities of entry " + std::to_string(entry) +
                                                     " not in ascending order");
            previous = item.sides;
            context.check(item.d == 2 || item.d == 4 || item.d == 6 || item.d == 8 || item.d == 14,
                          "denominator of " + item_name(entry, lane) + " is one of 2, 4, 6, 8, 14 (section 8.4)");
            context.equal(int(item.kt), kMaxDrift * item.p, "KT = 122 p of " + item_name(entry, lane));
            (shape.four ? four_items : three_items)++;
        }
        context.equal(valid, int(shape.nlat), "item count of entry " + std::to_string(entry));
    }
    context.equal(four_items, 26, "four-layer items (section 8.6)");
    context.equal(three_items, 48, "three-layer items (section 8.6)");
    for (int entry = tables::SHAPE_ENTRIES; entry < tables::ENTRY_SLOTS; ++entry)
        context.check(!tables::ITEM[entry][0].valid && tables::SHAPE_WORD[entry] == 0,
                      "unused entry " + std::to_string(entry) + " is empty");

    // Raw words, the form the design reads
    for (int entry = 0; entry < tables::ENTRY_SLOTS; ++entry) {
        uint32_t word = tables::SHAPE_WORD[entry];
        const auto& shape = tables::SHAPE[entry];
        bool same = ((word >> 15) & 1) == uint32_t(shape.four) && ((word >> 11) & 15) == shape.present &&
                    (word & 7) == shape.nlat;
        for (int layer = 0; layer < 4; ++layer)
            same = same && ((word >> (3 + 2 * layer)) & 3) == shape.off[layer];
        context.check(same, "shape word of entry " + std::to_string(entry) + " matches its decoded shape");
        for (int lane = 0; lane < 4; ++lane) {
            uint64_t bits = tables::ITEM_WORD[lane * 64 + entry];
            const auto& item = tables::ITEM[entry][lane];
            bool match = ((bits >> 35) & 1) == uint64_t(item.valid);
            if (item.valid) {
                static const int codes[5] = {2, 4, 6, 8, 14};
                match = match && int((bits >> 31) & 15) == item.sides &&
                        codes[(bits >> 12) & 7] == item.d && int((bits >> 10) & 3) == item.pair_i &&
                        int((bits >> 8) & 3) == item.pair_j && signed_field(bits, 0, 8) == item.p;
                for (int layer = 0; layer < 4; ++layer)
                    match = match && signed_field(bits, 15 + 4 * layer, 4) == item.c[layer];
            }
            context.check(match, "item word of entry " + std::to_string(entry) + " lane " + std::to_string(lane) +
                                     " matches its decoded item");
        }
    }
    for (int address = 0; address < 512; ++address) {
        uint32_t word = tables::CORR_WORD[address];
        bool match = signed_field(word, 5, 5) == tables::CORR[address].angle_code &&
                     signed_field(word, 0, 5) == tables::CORR[address].corr;
        context.check(match, "correction word " + std::to_string(address) + " matches its decoded entry");
    }
}

// ----------------------------------------------------------------------------
// Equations re-derived in integer arithmetic
// ----------------------------------------------------------------------------

TEST(mean_timer_equations)
{
    int items = 0;
    for (int entry = 0; entry < tables::SHAPE_ENTRIES; ++entry) {
        const auto& shape = tables::SHAPE[entry];
        std::array<int, 4> offset {{shape.off[0], shape.off[1], shape.off[2], shape.off[3]}};
        for (int lane = 0; lane < shape.nlat; ++lane) {
            const auto& item = tables::ITEM[entry][lane];
            reference::Coefficients mine = reference::derive(shape.present, offset, item.sides);
            std::string name = item_name(entry, lane);
            ++items;
            if (!context.check(mine.d != 0, name + " is tabulated but has D = 0 (section 8.6)"))
                continue;
            for (int layer = 0; layer < 4; ++layer)
                context.equal(int(item.c[layer]), mine.c[size_t(layer)],
                              name + " coefficient c" + std::to_string(layer) + " (section 8.4)");
            context.equal(int(item.d), mine.d, name + " denominator D (section 8.4)");
            context.equal(int(item.kt), mine.kt, name + " constant KT (section 8.4)");
            context.equal(int(item.pair_i), mine.pair_i, name + " same-side pair first layer (section 8.4)");
            context.equal(int(item.pair_j), mine.pair_j, name + " same-side pair second layer (section 8.4)");
        }
    }
    context.equal(items, 74, "items checked");

    // Exact rational tracks with linear drift through each item
    const reference::Survey& survey = reference::survey();
    int64_t proofs = 0;
    double worst_t0 = 0.0, worst_r = 0.0, worst_u = 0.0;
    for (int entry = 0; entry < tables::SHAPE_ENTRIES; ++entry) {
        const reference::Entry& e = reference::entries()[size_t(entry)];
        for (int lane = 0; lane < e.lateralities; ++lane) {
            reference::Pattern pat;
            pat.present = e.present;
            pat.offset = e.offset;
            pat.sides = e.sides[size_t(lane)];
            const auto& samples = survey.spread[size_t(reference::pattern_key(pat))];
            const reference::Coefficients& item = e.item[size_t(lane)];
            for (const auto& [x0, angle] : samples) {
                auto crossing = reference::trace(x0 + 20.0, angle);
                int lowest = 1000;
                for (int layer = 0; layer < 4; ++layer)
                    if ((e.present >> layer) & 1)
                        lowest = std::min(lowest, crossing[size_t(layer)].cell);
                for (double t0 : {0.0, 37.25, -101.5}) {
                    double time[4] = {0, 0, 0, 0};
                    double position[4] = {0, 0, 0, 0};
                    for (int layer = 0; layer < 4; ++layer) {
                        time[layer] = t0 + kMaxDrift * crossing[size_t(layer)].distance;
                        double x = x0 + 20.0 + reference::slope(angle) * layer;
                        position[layer] = x - 2.0 * lowest;
                    }
                    double numerator = item.kt;
                    for (int layer = 0; layer < 4; ++layer)
                        numerator += item.c[size_t(layer)] * time[layer];
                    double solved = numerator / item.d;
                    worst_t0 = std::max(worst_t0, std::fabs(solved - t0));
                    if (e.four) {
                        double y[4];
                        for (int layer = 0; layer < 4; ++layer) {
                            int s = ((pat.sides >> layer) & 1) ? 1 : -1;
                            y[layer] = kMaxDrift * (2.0 * e.offset[size_t(layer)] + (layer & 1)) + s * (time[layer] - solved);
                        }
                        worst_r = std::max(worst_r, std::fabs(y[0] - 2 * y[1] + y[2]));
                        worst_r = std::max(worst_r, std::fabs(y[1] - 2 * y[2] + y[3]));
                    }
                    int s = ((pat.sides >> item.pair_i) & 1) ? 1 : -1;
                    double u = s * (time[item.pair_j] - time[item.pair_i]) + item.xdt;
                    worst_u = std::max(worst_u, std::fabs(u - kMaxDrift * (position[item.pair_j] - position[item.pair_i])));
                    ++proofs;
                }
            }
        }
    }
    context.check(proofs > 74 * 3, "exact tracks evaluated: " + std::to_string(proofs));
    context.check(worst_t0 < 1e-6, "largest t0 error on exact tracks is " + std::to_string(worst_t0) +
                                       " eighths (section 8.6: the true t0 exactly)");
    context.check(worst_r < 1e-6, "largest r1, r2 on exact tracks is " + std::to_string(worst_r) +
                                      " eighths (section 8.6: zero)");
    context.check(worst_u < 1e-6, "largest u error on exact tracks is " + std::to_string(worst_u) +
                                      " eighths (section 8.6: u = 122 (x_j - x_i))");
}

// ----------------------------------------------------------------------------
// Every shape and laterality that a track within 45 degrees produces
// ----------------------------------------------------------------------------

TEST(table_coverage)
{
    const reference::Survey& survey = reference::survey();
    context.equal(survey.unfit, int64_t(0), "sampled patterns wider than the four cells of a group (section 8.6)");
    context.check(survey.max_step <= 2, "largest cell offset between any two layers is " +
                                                std::to_string(survey.max_step));

    std::set<int> degenerate;
    int untabulated = 0;
    for (int key = 0; key < 65536; ++key) {
        if (survey.best[size_t(key)].samples == 0)
            continue;
        reference::Pattern pat;
        pat.present = key >> 12;
        pat.sides = (key >> 8) & 15;
        for (int layer = 0; layer < 4; ++layer)
            pat.offset[size_t(layer)] = (key >> (2 * layer)) & 3;
        bool one_side = (pat.sides & pat.present) == 0 || (pat.sides & pat.present) == pat.present;
        if (one_side) {
            degenerate.insert(key);
            reference::Coefficients c = reference::derive(pat.present, pat.offset, pat.sides);
            context.equal(c.d, 0, "one-sided laterality " + sides_text(pat.present, pat.sides) + " has D = 0");
            continue;
        }
        int entry = 0, lane = 0;
        if (!reference::find_item(pat, entry, lane)) {
            ++untabulated;
            std::string offsets;
            for (int layer = 0; layer < 4; ++layer)
                offsets += ((pat.present >> layer) & 1) ? char('0' + pat.offset[size_t(layer)]) : '-';
            context.fail("track pattern " + offsets + " " + sides_text(pat.present, pat.sides) + " at x0 " +
                         std::to_string(survey.best[size_t(key)].x0) + ", angle " +
                         std::to_string(survey.best[size_t(key)].angle) + " is not in the tables (section 8.6)");
        }
    }
    context.equal(untabulated, 0, "sampled patterns missing from the tables");
    context.equal(int(degenerate.size()), 16, "one-sided lateralities left out (section 8.6)");

    int unseen = 0;
    for (int entry = 0; entry < tables::SHAPE_ENTRIES; ++entry) {
        const reference::Entry& e = reference::entries()[size_t(entry)];
        for (int lane = 0; lane < e.lateralities; ++lane) {
            reference::Pattern pat;
            pat.present = e.present;
            pat.offset = e.offset;
            pat.sides = e.sides[size_t(lane)];
            if (survey.best[size_t(reference::pattern_key(pat))].samples == 0) {
                ++unseen;
                context.fail(item_name(entry, lane) + " is produced by no sampled track within 45 degrees");
            }
        }
    }
    context.equal(unseen, 0, "table items that no sampled track produces");
}

// ----------------------------------------------------------------------------
// Angle codes of the bucket centres and the correction re-derived
// ----------------------------------------------------------------------------

TEST(angle_codes)
{
    const std::pair<bool, int> classes[5] = {{false, 1}, {false, 2}, {false, 3}, {true, 1}, {true, 2}};
    for (const auto& [four, dz] : classes)
        for (int bucket = -32; bucket < 32; ++bucket) {
            reference::Correction table = reference::correction(four, dz, bucket);
            context.equal(table.angle, reference::angle_code(dz, bucket),
                          std::string(four ? "four" : "three") + "-layer dz " + std::to_string(dz) + " bucket " +
                              std::to_string(bucket) + " angle code (section 8.6: bucket centre / 3 degrees)");
        }
}

TEST(correction_table)
{
    // Inverse of d = tau + kappa tau (1 - tau)
    const double kappa = 0.10;
    auto drift = [&](double distance) {
        double b = 1.0 + kappa;
        return kMaxDrift * (b - std::sqrt(b * b - 4.0 * kappa * distance)) / (2.0 * kappa);
    };

    struct Sum {
        double bias = 0.0;
        int64_t count = 0;
    };
    std::map<int, Sum> sums;                   // {four, dz, bucket}
    int64_t kept[2][4] = {}, rejected[2][4] = {};
    const int subsets[5] = {0xf, 0xe, 0xd, 0xb, 0x7};
    for (int a = 0; a < 720; ++a) {
        double angle = -45.0 + 90.0 * (a + 0.5) / 720.0;
        for (int p = 0; p < 400; ++p) {
            double x0 = 20.0 + 2.0 * (p + 0.5) / 400.0;
            auto crossing = reference::trace(x0, angle);
            double time[4];
            for (int layer = 0; layer < 4; ++layer)
                time[layer] = drift(crossing[size_t(layer)].distance);
            for (int present : subsets) {
                reference::Pattern pat = reference::pattern(crossing, present);
                int entry = 0, lane = 0;
                if (!pat.fits || !reference::find_item(pat, entry, lane))
                    continue;
                const reference::Entry& e = reference::entries()[size_t(entry)];
                const reference::Coefficients& item = e.item[size_t(lane)];
                double numerator = item.kt;
                for (int layer = 0; layer < 4; ++layer)
                    if ((present >> layer) & 1)
                        numerator += item.c[size_t(layer)] * time[layer];
                double t0 = numerator / item.d;
                bool good = true;
                double y[4] = {0, 0, 0, 0};
                for (int layer = 0; layer < 4; ++layer) {
                    if (!((present >> layer) & 1))
                        continue;
                    double t = time[layer] - t0;
                    good = good && t >= 0.0 && t <= kMaxDrift;
                    int s = ((pat.sides >> layer) & 1) ? 1 : -1;
                    y[layer] = kMaxDrift * (2.0 * e.offset[size_t(layer)] + (layer & 1)) + s * t;
                }
                if (e.four)
                    good = good && std::fabs(y[0] - 2 * y[1] + y[2]) <= reference::kBound &&
                           std::fabs(y[1] - 2 * y[2] + y[3]) <= reference::kBound;
                int dz = item.pair_j - item.pair_i;
                if (!good) {
                    ++rejected[e.four][dz];
                    continue;
                }
                ++kept[e.four][dz];
                int s = ((pat.sides >> item.pair_i) & 1) ? 1 : -1;
                double u = s * (time[item.pair_j] - time[item.pair_i]) + item.xdt;
                int bucket = int(std::max(-32.0, std::min(31.0, std::floor(u / 8.0))));
                Sum& sum = sums[(e.four ? 256 : 0) | (dz << 6) | (bucket & 63)];
                sum.bias += t0;
                ++sum.count;
            }
        }
    }

    // Class figures of the generated listing
    struct Figure {
        bool four;
        int dz;
        int64_t solutions, rejected;
    };
    const Figure figures[5] = {{false, 1, 356056, 16640}, {false, 2, 457328, 10744}, {false, 3, 214586, 6238},
                               {true, 1, 180862, 12722},  {true, 2, 92232, 2184}};
    for (const Figure& f : figures) {
        std::string name = std::string(f.four ? "four" : "three") + "-layer dz " + std::to_string(f.dz);
        context.equal(kept[f.four][f.dz], f.solutions, name + " grid solutions kept (Mean-Timer Tables, section 6)");
        context.equal(rejected[f.four][f.dz], f.rejected, name + " grid solutions rejected");
    }

    for (const Figure& f : figures)
        for (int bucket = -32; bucket < 32; ++bucket) {
            int address = (f.four ? 256 : 0) | (f.dz << 6) | (bucket & 63);
            int corr = 0;
            auto found = sums.find(address);
            if (found != sums.end())
                corr = std::max(-16, std::min(15, reference::round_half_away(-found->second.bias / double(found->second.count))));
            context.equal(int(tables::CORR[address].corr), corr,
                          std::string(f.four ? "four" : "three") + "-layer dz " + std::to_string(f.dz) + " bucket " +
                              std::to_string(bucket) + " corr (section 8.6, minus the mean bias rounded)");
        }
}
