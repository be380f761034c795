// ============================================================================
// reference.cpp  Independent codes, geometry and mean-timer arithmetic
// ============================================================================

#include "reference.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <numeric>
#include <stdexcept>

#include "tables.h"

namespace reference {

int64_t floor_div(int64_t a, int64_t b)
{
    int64_t q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
        --q;
    return q;
}

int64_t modulo(int64_t a, int64_t m)
{
    int64_t r = a % m;
    return r < 0 ? r + m : r;
}

int round_half_away(double value)
{
    return int(value < 0 ? -std::floor(-value + 0.5) : std::floor(value + 0.5));
}

// ----------------------------------------------------------------------------
// Codes
// ----------------------------------------------------------------------------

// Long division of data x^3 by x^3 + x + 1
uint32_t crc3(uint32_t data21)
{
    uint32_t value = (data21 & 0x1fffff) << 3;
    for (int bit = 23; bit >= 3; --bit)
        if ((value >> bit) & 1)
            value ^= 0xbu << (bit - 3);
    return value & 7;
}

uint32_t hit_word(int layer, int cell_in_board, int orbit_crossing, int fine)
{
    uint32_t word = (uint32_t(layer) << 22) | (uint32_t(cell_in_board) << 18) |
                    (uint32_t(orbit_crossing) << 6) | (uint32_t(fine) << 3);
    return word | crc3(word >> 3);
}

uint32_t keystream(int orbit_position)
{
    static std::vector<uint32_t> words = [] {
        std::vector<uint32_t> table(kOrbit);
        uint32_t state = (1u << 23) - 1;
        for (int position = 0; position < kOrbit; ++position) {
            uint32_t word = 0;
            for (int bit = 23; bit >= 0; --bit) {
                uint32_t out = ((state >> 22) ^ (state >> 17)) & 1;
                state = ((state << 1) | out) & ((1u << 23) - 1);
                word |= out << bit;
            }
            table[size_t(position)] = word;
        }
        return table;
    }();
    return words[size_t(modulo(orbit_position, kOrbit))];
}

std::array<uint8_t, 4> encode_lanes(bool valid, bool orbit, uint32_t payload, int orbit_position)
{
    uint32_t scrambled = (payload ^ keystream(orbit_position)) & 0xffffff;
    std::array<uint8_t, 4> lanes {};
    for (int lane = 0; lane < 4; ++lane) {
        bool flag = lane == 0 || lane == 2 ? valid : orbit;
        uint8_t header = flag ? 0x2 : 0x1;
        uint8_t bits = uint8_t((scrambled >> (18 - 6 * lane)) & 0x3f);
        lanes[size_t(lane)] = uint8_t((header << 6) | bits);
    }
    return lanes;
}

uint8_t timing_word(bool orbit, bool accept, bool resync)
{
    bool parity = orbit ^ accept ^ resync;
    return uint8_t((orbit << 3) | (accept << 2) | (resync << 1) | parity);
}

// ----------------------------------------------------------------------------
// Geometry
// ----------------------------------------------------------------------------

int wire(int layer, int cell) { return 2 * cell + (layer & 1); }

double slope(double angle_deg)
{
    return std::tan(angle_deg * M_PI / 180.0) * 13.0 / 21.0;
}

std::array<Crossing, kLayers> trace(double x0, double angle_deg)
{
    std::array<Crossing, kLayers> result;
    double step = slope(angle_deg);
    for (int layer = 0; layer < kLayers; ++layer) {
        double x = x0 + step * layer;
        int stagger = layer & 1;
        int cell = int(std::floor((x - stagger) / 2.0 + 0.5));
        double position = double(wire(layer, cell));
        Crossing& crossing = result[size_t(layer)];
        crossing.inside = cell >= 0 && cell < kCells;
        crossing.cell = cell;
        crossing.side = x >= position ? 1 : 0;
        crossing.distance = std::fabs(x - position);
        crossing.margin = std::min(crossing.distance, 1.0 - crossing.distance);
    }
    return result;
}

// ----------------------------------------------------------------------------
// Coefficients
// ----------------------------------------------------------------------------

Coefficients derive(int present, const std::array<int, 4>& offset, int sides)
{
    Coefficients result;
    int s[4];
    int x[4];
    int layers[4];
    int count = 0;
    for (int layer = 0; layer < 4; ++layer) {
        s[layer] = ((sides >> layer) & 1) ? 1 : -1;
        x[layer] = 2 * offset[size_t(layer)] + (layer & 1);
        if ((present >> layer) & 1)
            layers[count++] = layer;
    }

    int64_t c[4] = {0, 0, 0, 0};
    int64_t d = 0;
    int64_t p = 0;
    if (count == 3) {
        int a = layers[0], b = layers[1], e = layers[2];
        int64_t k[4] = {0, 0, 0, 0};
        k[a] = e - b;
        k[b] = a - e;
        k[e] = b - a;
        for (int layer : {a, b, e}) {
            c[layer] = k[layer] * s[layer];
            d += k[layer] * s[layer];
            p += k[layer] * x[layer];
        }
    } else if (count == 4) {
        const int q[4] = {1, -1, -1, 1};
        const int cc[4] = {-1, 3, -3, 1};
        int64_t a = 0, b = 0;
        for (int layer = 0; layer < 4; ++layer) {
            a += q[layer] * s[layer];
            b += cc[layer] * s[layer];
        }
        for (int layer = 0; layer < 4; ++layer) {
            int64_t w = 5 * a * q[layer] + b * cc[layer];
            c[layer] = w * s[layer];
            p += w * x[layer];
        }
        d = 5 * a * a + b * b;
    } else {
        throw std::invalid_argument("shape with neither three nor four layers");
    }
    if (d == 0)
        return result;
    if (d < 0) {
        for (int64_t& value : c)
            value = -value;
        d = -d;
        p = -p;
    }
    int64_t divisor = d;
    for (int64_t value : c)
        divisor = std::gcd(divisor, std::llabs(value));
    divisor = std::gcd(divisor, std::llabs(p));
    for (int layer = 0; layer < 4; ++layer)
        result.c[size_t(layer)] = int(c[layer] / divisor);
    result.d = int(d / divisor);
    result.kt = int(kMaxDrift * (p / divisor));

    // Same-side pair, smallest distance then lowest first layer
    for (int distance = 1; distance <= 3 && result.pair_i < 0; ++distance)
        for (int i = 0; i + distance < 4 && result.pair_i < 0; ++i) {
            int j = i + distance;
            if (((present >> i) & 1) && ((present >> j) & 1) && s[i] == s[j]) {
                result.pair_i = i;
                result.pair_j = j;
            }
        }
    if (result.pair_i >= 0)
        result.xdt = kMaxDrift * (x[result.pair_j] - x[result.pair_i]);
    return result;
}

const std::vector<Entry>& entries()
{
    static const std::vector<Entry> list = [] {
        std::vector<Entry> result;
        for (int index = 0; index < dtbx::tables::SHAPE_ENTRIES; ++index) {
            const auto& shape = dtbx::tables::SHAPE[index];
            Entry entry;
            entry.four = shape.four;
            entry.present = shape.present;
            for (int layer = 0; layer < 4; ++layer)
                entry.offset[size_t(layer)] = shape.off[layer];
            entry.lateralities = shape.nlat;
            for (int laterality = 0; laterality < entry.lateralities; ++laterality) {
                size_t k = size_t(laterality);
                entry.sides[k] = dtbx::tables::ITEM[index][laterality].sides;
                entry.item[k] = derive(entry.present, entry.offset, entry.sides[k]);
            }
            result.push_back(entry);
        }
        return result;
    }();
    return list;
}

int angle_code(int dz, int bucket)
{
    double u = 8.0 * bucket + 4.0;
    double tangent = (u / kMaxDrift) * (21.0 / 13.0) / dz;
    double degrees = std::atan(tangent) * 180.0 / M_PI;
    return std::clamp(round_half_away(degrees / 3.0), -15, 15);
}

Correction correction(bool four, int dz, int bucket)
{
    int address = (four ? 256 : 0) | (dz << 6) | (bucket & 63);
    Correction result;
    result.angle = dtbx::tables::CORR[address].angle_code;
    result.corr = dtbx::tables::CORR[address].corr;
    return result;
}

// ----------------------------------------------------------------------------
// Lane
// ----------------------------------------------------------------------------

Lane evaluate(const Entry& entry, int laterality, const std::array<int64_t, 4>& time)
{
    const Coefficients& item = entry.item[size_t(laterality)];
    int sides = entry.sides[size_t(laterality)];
    Lane result;

    int64_t numerator = item.kt;
    for (int layer = 0; layer < 4; ++layer)
        if ((entry.present >> layer) & 1)
            numerator += int64_t(item.c[size_t(layer)]) * time[size_t(layer)];
    result.t0 = floor_div(numerator, item.d);

    bool in_range = true;
    result.low = 1 << 30;
    result.high = -(1 << 30);
    int64_t y[4] = {0, 0, 0, 0};
    for (int layer = 0; layer < 4; ++layer) {
        if (!((entry.present >> layer) & 1))
            continue;
        int64_t drift = time[size_t(layer)] - result.t0;
        result.low = std::min(result.low, drift);
        result.high = std::max(result.high, drift);
        if (drift < -kRangeMargin || drift > kMaxDrift + kRangeMargin)
            in_range = false;
        int s = ((sides >> layer) & 1) ? 1 : -1;
        y[layer] = int64_t(kMaxDrift) * (2 * entry.offset[size_t(layer)] + (layer & 1)) + s * drift;
    }
    if (entry.four) {
        result.r1 = y[0] - 2 * y[1] + y[2];
        result.r2 = y[1] - 2 * y[2] + y[3];
    }

    int s = ((sides >> item.pair_i) & 1) ? 1 : -1;
    result.u = s * (time[size_t(item.pair_j)] - time[size_t(item.pair_i)]) + item.xdt;
    result.bucket = int(std::clamp<int64_t>(floor_div(result.u, 8), -32, 31));
    Correction table = correction(entry.four, item.pair_j - item.pair_i, result.bucket);
    result.angle = table.angle;
    result.corr = table.corr;
    result.offset = floor_div(result.t0 + result.corr, 8);

    if (!in_range)
        result.status = kRange;
    else if (entry.four && (std::llabs(result.r1) > kBound || std::llabs(result.r2) > kBound))
        result.status = kStraight;
    else if (result.offset < kWindowLow || result.offset > kWindowHigh)
        result.status = kWindow;
    else
        result.status = kKept;
    return result;
}

std::array<bool, 4> solutions(const Entry& entry, const std::array<Lane, 4>& lanes, const std::array<bool, 4>& open)
{
    std::array<bool, 4> kept {{false, false, false, false}};
    int best = -1;
    for (int laterality = 0; laterality < entry.lateralities; ++laterality) {
        const Lane& lane = lanes[size_t(laterality)];
        if (lane.status != kKept)
            continue;
        if (!entry.four) {
            kept[size_t(laterality)] = true;
            continue;
        }
        if (!open[size_t(laterality)])
            continue;
        if (best < 0) {
            best = laterality;
            continue;
        }
        const Lane& held = lanes[size_t(best)];
        if (lane.residual() < held.residual() || (lane.residual() == held.residual() && lane.t0 > held.t0))
            best = laterality;
    }
    if (best >= 0)
        kept[size_t(best)] = true;
    return kept;
}

}  // namespace reference

namespace reference {

// ----------------------------------------------------------------------------
// Cell patterns
// ----------------------------------------------------------------------------

Pattern pattern(const std::array<Crossing, kLayers>& crossing, int present)
{
    Pattern result;
    result.present = present;
    int lowest = 1 << 20;
    for (int layer = 0; layer < 4; ++layer)
        if ((present >> layer) & 1)
            lowest = std::min(lowest, crossing[size_t(layer)].cell);
    for (int layer = 0; layer < 4; ++layer) {
        if (!((present >> layer) & 1))
            continue;
        int offset = crossing[size_t(layer)].cell - lowest;
        result.offset[size_t(layer)] = offset;
        result.fits = result.fits && offset <= 3;
        result.sides |= crossing[size_t(layer)].side << layer;
    }
    return result;
}

int pattern_key(const Pattern& pattern)
{
    int key = pattern.present << 12 | pattern.sides << 8;
    for (int layer = 0; layer < 4; ++layer)
        key |= (pattern.offset[size_t(layer)] & 3) << (2 * layer);
    return key;
}

bool find_item(const Pattern& pattern, int& entry, int& lane)
{
    const std::vector<Entry>& list = entries();
    for (size_t index = 0; index < list.size(); ++index) {
        const Entry& e = list[index];
        if (e.present != pattern.present || e.offset != pattern.offset)
            continue;
        for (int k = 0; k < e.lateralities; ++k)
            if (e.sides[size_t(k)] == pattern.sides) {
                entry = int(index);
                lane = k;
                return true;
            }
    }
    return false;
}

const Survey& survey()
{
    static const Survey result = [] {
        Survey s;
        s.steps = 1200;
        s.best.assign(65536, Realisation());
        s.spread.assign(65536, {});
        const int subsets[5] = {0xf, 0xe, 0xd, 0xb, 0x7};
        for (int a = 0; a < s.steps; ++a) {
            double angle = -45.0 + 90.0 * (a + 0.5) / s.steps;
            for (int p = 0; p < s.steps; ++p) {
                double x0 = 2.0 * (p + 0.5) / s.steps + 20.0;
                auto crossing = trace(x0, angle);
                for (int i = 0; i < 4; ++i)
                    for (int j = i + 1; j < 4; ++j)
                        s.max_step = std::max(s.max_step, std::abs(crossing[size_t(j)].cell - crossing[size_t(i)].cell));
                for (int present : subsets) {
                    Pattern pat = pattern(crossing, present);
                    if (!pat.fits) {
                        ++s.unfit;
                        continue;
                    }
                    double margin = 1.0;
                    for (int layer = 0; layer < 4; ++layer)
                        if ((present >> layer) & 1)
                            margin = std::min(margin, crossing[size_t(layer)].margin);
                    int key = pattern_key(pat);
                    Realisation& best = s.best[size_t(key)];
                    ++best.samples;
                    if (margin > best.margin) {
                        best.margin = margin;
                        best.x0 = x0 - 20.0;
                        best.angle = angle;
                    }
                    auto& spread = s.spread[size_t(key)];
                    if (best.samples % 97 == 1 && spread.size() < 24)
                        spread.push_back({x0 - 20.0, angle});
                }
            }
        }
        return s;
    }();
    return result;
}

}  // namespace reference
