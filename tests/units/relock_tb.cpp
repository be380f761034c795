// ============================================================================
// relock_tb.cpp  Link relock time after clock stops and rx resets
// ============================================================================

#include "Vrelock_tb.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <thread>
#include <vector>

namespace {

// ============================================================================
// Figures
// ============================================================================

constexpr int64_t kBitPs        = 3125;
constexpr int64_t kFramePs      = 25000;
constexpr int64_t kCablePs      = 37500;    // frame f starts this long after period f
constexpr int64_t kEngineHalfPs = 6250;
constexpr int64_t kStartHalfPs  = 12500;
constexpr int64_t kLockAtPs     = 200000;   // bunch PLL lock
constexpr int64_t kResetPs      = 400000;   // soft reset pulse of the rx domain
constexpr int64_t kNever        = INT64_MAX;
constexpr int     kLanes        = 4;
constexpr int     kOrbit        = 3564;
constexpr int     kLimit        = 256;      // clean frames before an orbit frame
constexpr int     kFirstOrbit   = 400;      // orbit frame of the first lock
constexpr int     kAfter        = 330;      // frames simulated after r
constexpr int     kWait         = 2;        // link_state L_WAIT
constexpr int     kNone         = INT_MAX;

uint64_t mix(uint64_t value)
{
    value += 0x9e3779b97f4a7c15ull;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

int wrap(int64_t value, int modulus)
{
    int64_t r = value % modulus;
    return int(r < 0 ? r + modulus : r);
}

// ============================================================================
// Lane code
// ============================================================================

// CRC-3, x^3 + x + 1, over hit bits 23 to 3
uint32_t crc3(uint32_t data)
{
    uint32_t crc = 0;
    for (int bit = 20; bit >= 0; --bit) {
        uint32_t feedback = ((data >> bit) & 1) ^ ((crc >> 2) & 1);
        crc = ((crc << 1) & 7) ^ (feedback ? 3u : 0u);
    }
    return crc;
}

// PRBS23 keystream of every orbit position, x^23 + x^18 + 1
const std::vector<uint32_t>& keystreams()
{
    static const std::vector<uint32_t> table = [] {
        std::vector<uint32_t> words(kOrbit);
        uint32_t state = 0x7fffff;
        for (uint32_t& word : words)
            for (int i = 0; i < 24; ++i) {
                uint32_t bit = ((state >> 22) ^ (state >> 17)) & 1;
                state = ((state << 1) | bit) & 0x7fffff;
                word = (word << 1) | bit;
            }
        return words;
    }();
    return table;
}

using Lanes = std::array<uint8_t, kLanes>;

// ============================================================================
// Trial plan and outcome
// ============================================================================

enum Fault { kClockStop, kRxReset };

struct Plan {
    int group = 0;
    Fault fault = kClockStop;
    int clock_ps = 1562;                 // forwarded clock edge within the bit
    int skew_ps[kLanes] = {0, 0, 0, 0};
    int engine_ps = 0;                   // first engine clock edge
    uint64_t seed = 1;
    int fault_frame = 0;
    int stop_frames = 0;
    int stop_bits = 0;                   // bits cut from the end of the frame before
    int reset_ps = 0;                    // reset pulse start within its period
    int span = -1;                       // wrong offset held to release frame + span
    int occupancy = 25;                  // percentage of frames with a hit
};

struct Outcome {
    std::string error;                   // empty when measured
    int64_t r = -1;
    int release = kNone;                 // frames from r
    int locked[kLanes] = {kNone, kNone, kNone, kNone};
    int all_locked = kNone;
    int ready = kNone;                   // first frame decoded in L_WAIT
    int run = kNone;                     // frame that started the run
    bool run_lost = false;
    int held[kLanes] = {-1, -1, -1, -1}; // frames a wrong offset survived in the dwell
    int found[kLanes] = {-1, -1, -1, -1};// dwell frame of the accepted offset
};

// ============================================================================
// Front-end frames
// ============================================================================

class Frames {
public:
    Frames(const Plan& plan, int orbit_after) : plan_(plan), orbit_after_(orbit_after) {}

    int64_t r = -1;                      // first clean frame after the fault
    int64_t window_start = -1;           // wrong offset held from here
    int64_t window_end = kNever;         // first frame that breaks it
    int64_t generated = -1;              // highest frame formed so far

    bool stopped(int64_t f) const
    {
        return plan_.fault == kClockStop && f >= plan_.fault_frame && f < plan_.fault_frame + plan_.stop_frames;
    }

    // The clock may stop inside the frame before the first stopped one
    bool stopped_bit(int64_t b) const
    {
        int64_t first = int64_t(plan_.fault_frame) * 8 - plan_.stop_bits;
        return plan_.fault == kClockStop && b >= first && b < int64_t(plan_.fault_frame + plan_.stop_frames) * 8;
    }

    int position(int64_t f) const
    {
        if (r >= 0 && f >= r)
            return wrap(f - (r + orbit_after_), kOrbit);
        return wrap(f - kFirstOrbit, kOrbit);
    }

    const Lanes& lanes(int64_t f)
    {
        if (f >= int64_t(cache_.size())) {
            cache_.resize(size_t(f + 64));
            done_.resize(size_t(f + 64), false);
        }
        if (!done_[size_t(f)]) {
            cache_[size_t(f)] = form(f);
            done_[size_t(f)] = true;
            generated = std::max(generated, f);
        }
        return cache_[size_t(f)];
    }

    bool known(int64_t f) const { return f >= 0 && f < int64_t(done_.size()) && done_[size_t(f)]; }

    uint32_t word(int64_t f)
    {
        const Lanes& l = lanes(f);
        return uint32_t(l[0]) << 24 | uint32_t(l[1]) << 16 | uint32_t(l[2]) << 8 | l[3];
    }

private:
    // Some frames carry a hit of the last five crossings. In the
    // wrong-offset window every frame is a hit whose scrambled bit p5
    // equals the lane's header flag, so the offset one bit late reads
    // (not h, h) and shows a valid header. The frame at the window end sets
    // p5 to not h on every lane, which breaks it.
    Lanes form(int64_t f) const
    {
        int pos = position(f);
        bool orbit = pos == 0;
        uint64_t random = mix(plan_.seed * 0x100000001b3ull ^ uint64_t(f));
        bool window = plan_.span >= 0 && window_start >= 0 && f >= window_start && f <= window_end;
        bool valid = window || int((random >> 48) % 100) < plan_.occupancy;
        uint32_t payload = 0;
        uint32_t key = keystreams()[size_t(pos)];

        if (valid) {
            uint32_t layer = (random >> 2) & 3;
            uint32_t cell = (random >> 4) & 15;
            uint32_t crossing = uint32_t(wrap(pos - int((random >> 8) % 5), kOrbit));
            uint32_t fine = (random >> 12) & 7;
            uint32_t data = layer << 19 | cell << 15 | crossing << 3 | fine;
            if (window) {
                for (int lane = 0; lane < kLanes; ++lane) {
                    bool flag = (lane & 1) ? orbit : true;
                    bool want = f == window_end ? !flag : flag;
                    int bit = 23 - 6 * lane;
                    uint32_t value = uint32_t(want) ^ ((key >> bit) & 1);
                    data = (data & ~(1u << (bit - 3))) | value << (bit - 3);
                }
                // keep the crossing inside the orbit; bit 16 of the hit is free
                if (((data >> 3) & 0xfff) >= uint32_t(kOrbit))
                    data &= ~(1u << 13);
            }
            payload = data << 3 | crc3(data);
        }

        uint32_t scrambled = (payload ^ key) & 0xffffff;
        Lanes lanes{};
        for (int lane = 0; lane < kLanes; ++lane) {
            bool flag = (lane & 1) ? orbit : valid;
            lanes[size_t(lane)] = uint8_t((flag ? 0x80 : 0x40) | ((scrambled >> (18 - 6 * lane)) & 0x3f));
        }
        return lanes;
    }

    const Plan& plan_;
    int orbit_after_;
    std::vector<Lanes> cache_;
    std::vector<bool> done_;
};

// ============================================================================
// One simulation
// ============================================================================

struct LaneDwell {
    bool open = false;
    int found = -1;
    int offset = -1;
    std::vector<uint8_t> headers;        // header_ok of each dwell frame
};

Outcome simulate(const Plan& plan, int orbit_after, bool probes)
{
    Outcome out;
    Frames frames(plan, orbit_after);
    const int64_t base = kCablePs;

    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(int(plan.seed % 1000000007ull) + orbit_after);
    auto top = std::make_unique<Vrelock_tb>(context.get(), "top");
    if (context->timeprecision() != -12) {
        out.error = "simulation precision is not 1 ps";
        return out;
    }

    // stream times: four lanes, the forwarded clock, engine and start clocks
    int64_t bit[kLanes] = {0, 0, 0, 0};
    int64_t half = 0;
    int64_t engine_edge = 0;
    int64_t start_edge = 0;
    int64_t reset_on = plan.fault == kRxReset ? int64_t(plan.fault_frame) * kFramePs + plan.reset_ps : kNever;
    int64_t reset_off = reset_on == kNever ? kNever : reset_on + kResetPs;
    int64_t end_ps = kNever;
    int64_t give_up_ps = base + int64_t(plan.fault_frame + plan.stop_frames + kAfter + 200) * kFramePs;

    if (plan.fault == kClockStop) {
        frames.r = plan.fault_frame + plan.stop_frames;
        frames.window_start = frames.r;
        end_ps = base + (frames.r + kAfter) * kFramePs;
    } else {
        frames.window_start = plan.fault_frame;
    }

    auto lane_time = [&](int lane) { return base + bit[lane] * kBitPs + plan.skew_ps[lane]; };
    auto clock_time = [&]() { return base + half * kBitPs + plan.clock_ps; };
    auto engine_time = [&]() { return plan.engine_ps + engine_edge * kEngineHalfPs; };
    auto start_time = [&]() { return start_edge * kStartHalfPs; };
    auto frame_of = [&](int64_t time) { return (time - base) / kFramePs; };

    top->link_clk = 0;
    top->link_data = 0;
    top->engine_clk = 0;
    top->start_clk = 0;
    top->bunch_lock = 0;
    top->rx_reset = 0;
    top->eval();

    int rx_clk = top->rx_clk;
    int rx_rst = top->rx_rst;
    int link_run = top->link_run;
    int locked = top->lane_locked;
    bool faulted = false;                // fault applied
    bool released = false;               // rx_rst released after the fault
    bool first_run = false;              // run from the first orbit frame seen
    int64_t latency_ps = -1;             // pins to decode, from the first run
    LaneDwell dwell[kLanes];

    // frame decoded in a cycle, found by content near its expected place
    auto decoded = [&](int64_t time, uint32_t word) -> int64_t {
        int64_t guess = frame_of(time - latency_ps);
        int64_t match = -1;
        for (int64_t f = guess - 3; f <= guess + 3; ++f) {
            if (!frames.known(f) || frames.stopped(f) || frames.word(f) != word)
                continue;
            if (match >= 0)
                return -2;
            match = f;
        }
        return match;
    };

    int64_t now = 0;
    while (true) {
        int64_t next = kNever;
        for (int lane = 0; lane < kLanes; ++lane)
            next = std::min(next, lane_time(lane));
        next = std::min({next, clock_time(), engine_time(), start_time(), reset_on, reset_off});
        if (!top->bunch_lock)
            next = std::min(next, kLockAtPs);
        if (top->eventsPending())
            next = std::min<int64_t>(next, int64_t(top->nextTimeSlot()));
        if (next >= std::min(end_ps, give_up_ps))
            break;
        now = next;
        context->time(uint64_t(now));

        // pins due now
        for (int lane = 0; lane < kLanes; ++lane)
            if (lane_time(lane) == now) {
                int64_t f = bit[lane] / 8;
                int level = frames.stopped_bit(bit[lane]) ? 0 : (frames.lanes(f)[size_t(lane)] >> (7 - bit[lane] % 8)) & 1;
                top->link_data = uint8_t((top->link_data & ~(1u << lane)) | (level << lane));
                ++bit[lane];
            }
        if (clock_time() == now) {
            top->link_clk = frames.stopped_bit(half) ? 0 : (half % 2 == 0);
            ++half;
        }
        if (engine_time() == now) {
            top->engine_clk = engine_edge % 2 == 0;
            ++engine_edge;
        }
        if (start_time() == now) {
            top->start_clk = start_edge % 2 == 0;
            ++start_edge;
        }
        if (now == kLockAtPs)
            top->bunch_lock = 1;
        if (now == reset_on) {
            top->rx_reset = 1;
            reset_on = kNever;
            if (!first_run) {
                out.error = "reset planned before the first run";
                return out;
            }
        }
        if (now == reset_off) {
            top->rx_reset = 0;
            reset_off = kNever;
        }
        top->eval();

        // rx reset: asserted by the fault, then its release sets r
        if (top->rx_rst != rx_rst) {
            rx_rst = top->rx_rst;
            if (rx_rst && first_run && !faulted)
                faulted = true;
            if (!rx_rst && faulted && !released) {
                released = true;
                if (plan.fault == kRxReset) {
                    // as the top-level testbench books an rx reset: frames up
                    // to two periods after the release are lost
                    int64_t r = now / kFramePs + 2;
                    if (frames.generated >= r) {
                        out.error = "frame r formed before the release";
                        return out;
                    }
                    frames.r = r;
                    end_ps = base + (r + kAfter) * kFramePs;
                }
                if (plan.span >= 0) {
                    int64_t end = frame_of(now) + plan.span;
                    if (frames.generated >= end) {
                        out.error = "wrong-offset window ends before the release";
                        return out;
                    }
                    frames.window_end = end;
                }
                out.release = int(frame_of(now) - frames.r);
                for (LaneDwell& lane : dwell)
                    lane.open = true;
            }
        }

        if (top->rx_clk == rx_clk)
            continue;
        rx_clk = top->rx_clk;
        if (!rx_clk)
            continue;

        // rx clock rising edge
        if (released) {
            for (int lane = 0; lane < kLanes; ++lane) {
                bool up = (top->lane_locked >> lane) & 1;
                if (up && !((locked >> lane) & 1) && out.locked[lane] == kNone)
                    out.locked[lane] = int(frame_of(now) - frames.r);
            }
            if (top->lane_locked == 0xf && out.all_locked == kNone)
                out.all_locked = int(frame_of(now) - frames.r);
        }
        locked = top->lane_locked;

        if (probes && released)
            for (int lane = 0; lane < kLanes; ++lane) {
                LaneDwell& d = dwell[lane];
                if (!d.open || !((top->dwell_tick >> lane) & 1))
                    continue;
                int tick = (top->dwell_frames >> (8 * lane)) & 0xff;
                if (tick == int(d.headers.size()))
                    d.headers.push_back(uint8_t(top->dwell_headers >> (8 * lane)));
                if ((top->dwell_found >> lane) & 1) {
                    uint8_t alive = uint8_t(top->dwell_survivors >> (8 * lane));
                    d.found = tick;
                    d.offset = alive ? __builtin_ctz(alive) : -1;
                    d.open = false;
                }
            }

        if (top->frame_strobe && latency_ps >= 0 && released && frames.r >= 0) {
            uint32_t word = top->frame;
            if (probes && top->frame_state == kWait && out.ready == kNone) {
                int64_t f = decoded(now, word);
                if (f < 0) {
                    out.error = "first frame in L_WAIT not found among the frames sent";
                    return out;
                }
                out.ready = int(f - frames.r);
            }
        }

        if (top->link_run != link_run) {
            link_run = top->link_run;
            if (link_run && !first_run) {
                // first lock after power-up, which calibrates the decode latency
                if (top->frame != frames.word(kFirstOrbit)) {
                    out.error = "the first run did not start at the first orbit frame";
                    return out;
                }
                first_run = true;
                latency_ps = now - (base + int64_t(kFirstOrbit) * kFramePs);

                // the fault follows the first run
                if (plan.fault == kClockStop && plan.fault_frame <= frame_of(now) + 2) {
                    out.error = "clock stop planned before the first run";
                    return out;
                }
            } else if (link_run && released && out.run == kNone) {
                int64_t f = decoded(now, top->frame);
                if (f < 0) {
                    out.error = "run start frame not found among the frames sent";
                    return out;
                }
                out.run = int(f - frames.r);
            } else if (!link_run && released && out.run != kNone) {
                out.run_lost = true;
            }
        }
    }

    out.r = frames.r;
    if (!first_run)
        out.error = "the link never ran before the fault";
    else if (!faulted)
        out.error = "the fault did not reset the rx domain";
    else if (!released)
        out.error = "rx_rst was not released after the fault";
    else if (end_ps == kNever || now < end_ps - kFramePs)
        out.error = "run ended early";
    else if (out.release == kNone)
        out.error = "no release time";
    else if (probes && out.ready == kNone && out.run != kNone)
        out.error = "run started without a frame decoded in L_WAIT";
    else if (probes && (out.ready != kNone && out.ready <= orbit_after) != (out.run == orbit_after))
        out.error = "the link left L_WAIT before the orbit frame, or ran from another frame";

    for (int lane = 0; lane < kLanes && probes; ++lane) {
        const LaneDwell& d = dwell[lane];
        out.found[lane] = d.found;
        if (d.found < 0 || d.offset < 0)
            continue;

        // longest run of valid headers at a wrong offset from the fourth
        // dwell frame, the first that counts towards the survivors
        int longest = 0;
        for (int offset = 0; offset < 8; ++offset) {
            if (offset == d.offset)
                continue;
            int length = 0;
            for (size_t tick = 3; tick < d.headers.size() && ((d.headers[tick] >> offset) & 1); ++tick)
                ++length;
            longest = std::max(longest, length);
        }
        out.held[lane] = longest;
    }
    return out;
}

// ============================================================================
// Trials and groups
// ============================================================================

const char* const kGroupNames[] = {
    "phase sweep, clock stop",
    "phase sweep, rx reset",
    "skewed lanes, random",
    "wrong offset held",
    "listed",
};
constexpr int kGroups = 5;

struct Trial {
    Plan plan;
    Outcome at_limit;                    // orbit frame at r + 256
    Outcome before;                      // orbit frame at r + 255
    bool pass() const
    {
        return at_limit.error.empty() && at_limit.run == kLimit && !at_limit.run_lost;
    }
};

struct Settings {
    int phase_step = 25;
    int seeds = 4;
    int skewed = 400;
    std::vector<int> spans = {9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22};
    std::vector<int> span_phases;
    std::vector<Plan> listed;
    int engine_ps = -1;                  // random when negative
};

std::vector<Trial> plan_trials(const Settings& settings)
{
    std::vector<Trial> trials;
    auto add = [&](Plan plan, uint64_t key) {
        uint64_t random = mix(key);
        plan.seed = key;
        plan.engine_ps = settings.engine_ps >= 0 ? settings.engine_ps : int(random % (2 * kEngineHalfPs));
        plan.fault_frame = kFirstOrbit + 40 + int((random >> 16) % 20);
        if (plan.fault == kClockStop) {
            plan.stop_frames = 10 + int((random >> 24) % 91);
            plan.stop_bits = int((random >> 40) % 8);
        }
        else
            plan.reset_ps = int((random >> 32) % kFramePs);
        trials.push_back({plan, {}, {}});
    };

    // An idle link sends the keystream alone, which is the same in every
    // orbit, so a relock at the limit meets the same lane data every time
    const int occupancies[] = {0, 5, 25, 50};

    for (int group = 0; group < 2; ++group)
        for (int phase = 0; phase < kBitPs; phase += settings.phase_step)
            for (int seed = 1; seed <= settings.seeds; ++seed) {
                Plan plan;
                plan.group = group;
                plan.occupancy = occupancies[(seed - 1) % 4];
                plan.fault = group == 0 ? kClockStop : kRxReset;
                plan.clock_ps = phase;
                add(plan, uint64_t(group) << 40 | uint64_t(phase) << 8 | uint64_t(seed));
            }

    // lane skews within two bit times, first one or two lanes at the bound
    // against the others, lane 1 among them because the deskew counts from it
    const int corners[][kLanes] = {
        {2 * kBitPs, 0, 0, 0}, {0, 2 * kBitPs, 0, 0}, {0, 0, 2 * kBitPs, 0},
        {0, 0, 0, 2 * kBitPs}, {2 * kBitPs, 0, 2 * kBitPs, 0}, {0, 2 * kBitPs, 0, 2 * kBitPs},
    };
    for (const auto& corner : corners)
        for (int phase = 0; phase < kBitPs && settings.skewed > 0; phase += 800)
            for (int fault = 0; fault < 2; ++fault) {
                Plan plan;
                plan.group = 2;
                plan.fault = Fault(fault);
                plan.clock_ps = phase;
                std::copy(corner, corner + kLanes, plan.skew_ps);
                add(plan, 2ull << 40 | uint64_t(&corner - corners) << 20 | uint64_t(phase) << 4 | uint64_t(fault));
            }
    for (int index = 0; index < settings.skewed; ++index) {
        uint64_t random = mix(0x5eedull << 40 | uint64_t(index));
        Plan plan;
        plan.group = 2;
        plan.fault = index % 2 ? kRxReset : kClockStop;
        plan.clock_ps = int(random % kBitPs);
        plan.occupancy = occupancies[(random >> 60) % 4];
        for (int lane = 0; lane < kLanes; ++lane)
            plan.skew_ps[lane] = int((random >> (12 + 10 * lane)) % (2 * kBitPs + 1));
        add(plan, 2ull << 40 | 1ull << 36 | uint64_t(index));
    }

    for (int phase : settings.span_phases)
        for (int span : settings.spans)
            for (int fault = 0; fault < 2; ++fault) {
                Plan plan;
                plan.group = 3;
                plan.fault = Fault(fault);
                plan.clock_ps = phase;
                plan.span = span;
                add(plan, 3ull << 40 | uint64_t(phase) << 16 | uint64_t(span) << 4 | uint64_t(fault));
            }

    for (size_t index = 0; index < settings.listed.size(); ++index)
        add(settings.listed[index], 4ull << 40 | uint64_t(index));
    return trials;
}

std::string frames_text(int value)
{
    return value == kNone ? std::string("-") : std::to_string(value);
}

void describe(FILE* file, const Trial& trial)
{
    const Plan& p = trial.plan;
    const Outcome& o = trial.at_limit;
    std::fprintf(file,
                 "%-5s %-6s clock %4d skew %4d %4d %4d %4d engine %5d hits %2d%% seed %016llx span %3d r %6lld "
                 "release %4s",
                 trial.pass() ? "pass" : "MISS", p.fault == kClockStop ? "stop" : "reset", p.clock_ps, p.skew_ps[0],
                 p.skew_ps[1], p.skew_ps[2], p.skew_ps[3], p.engine_ps, p.occupancy, (unsigned long long)p.seed,
                 p.span, (long long)o.r, frames_text(o.release).c_str());
    std::fprintf(file, " locked %4s %4s %4s %4s all %4s ready %4s run %4s at255 %4s",
                 frames_text(o.locked[0]).c_str(), frames_text(o.locked[1]).c_str(), frames_text(o.locked[2]).c_str(),
                 frames_text(o.locked[3]).c_str(), frames_text(o.all_locked).c_str(), frames_text(o.ready).c_str(),
                 frames_text(o.run).c_str(),
                 trial.before.error.empty() ? frames_text(trial.before.run).c_str() : "err");
    std::fprintf(file, " held %2d %2d %2d %2d found %2d %2d %2d %2d", o.held[0], o.held[1], o.held[2], o.held[3],
                 o.found[0], o.found[1], o.found[2], o.found[3]);
    if (!o.error.empty())
        std::fprintf(file, " error: %s", o.error.c_str());
    if (!trial.before.error.empty())
        std::fprintf(file, " error at r + 255: %s", trial.before.error.c_str());
    std::fprintf(file, "\n");
}

struct Range {
    std::vector<int> values;
    void add(int value)
    {
        if (value != kNone)
            values.push_back(value);
    }
    std::string text()
    {
        if (values.empty())
            return "none";
        std::sort(values.begin(), values.end());
        char buffer[64];
        std::snprintf(buffer, sizeof buffer, "%d..%d (median %d)", values.front(), values.back(),
                      values[values.size() / 2]);
        return buffer;
    }
};

std::vector<int> parse_list(const char* text)
{
    std::vector<int> values;
    while (text && *text) {
        char* end = nullptr;
        long value = std::strtol(text, &end, 10);
        if (end == text)
            break;
        values.push_back(int(value));
        text = *end == ',' ? end + 1 : end;
    }
    return values;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int jobs = 12;
    Settings settings;
    for (int phase = 0; phase < kBitPs; phase += 250)
        settings.span_phases.push_back(phase);
    const char* log_name = nullptr;
    for (int i = 1; i < argc; ++i) {
        const char* arg = argv[i];
        if (!std::strncmp(arg, "+jobs=", 6))
            jobs = std::atoi(arg + 6);
        else if (!std::strncmp(arg, "+phase_step=", 12))
            settings.phase_step = std::atoi(arg + 12);
        else if (!std::strncmp(arg, "+seeds=", 7))
            settings.seeds = std::atoi(arg + 7);
        else if (!std::strncmp(arg, "+skewed=", 8))
            settings.skewed = std::atoi(arg + 8);
        else if (!std::strncmp(arg, "+spans=", 7))
            settings.spans = parse_list(arg + 7);
        else if (!std::strncmp(arg, "+span_phases=", 13))
            settings.span_phases = parse_list(arg + 13);
        else if (!std::strncmp(arg, "+engine_ps=", 11))
            settings.engine_ps = std::atoi(arg + 11) % int(2 * kEngineHalfPs);
        else if (!std::strncmp(arg, "+log=", 5))
            log_name = arg + 5;
        else if (!std::strncmp(arg, "+trial=", 7)) {
            // stop or reset, then clock, four lane skews and the span, in ps
            // and frames, with -1 for no wrong-offset window
            std::string text = arg + 7;
            std::vector<int> values = parse_list(text.c_str() + std::min(text.find(',') + 1, text.size()));
            Plan plan;
            plan.group = 4;
            plan.fault = text.compare(0, 5, "reset") == 0 ? kRxReset : kClockStop;
            if ((text.compare(0, 5, "reset") && text.compare(0, 4, "stop")) || values.size() != 6) {
                std::printf("relock: FAIL, +trial=%s is not stop|reset,clock,skew0,skew1,skew2,skew3,span\n",
                            text.c_str());
                return 1;
            }
            plan.clock_ps = values[0];
            std::copy(values.begin() + 1, values.begin() + 5, plan.skew_ps);
            plan.span = values[5];
            settings.listed.push_back(plan);
        }
    }
    int phase_step = settings.phase_step;
    if (phase_step <= 0 || phase_step > 50) {
        std::printf("relock: FAIL, phase step %d ps is outside 1..50\n", phase_step);
        return 1;
    }

    bool probes = false;
    {
        auto context = std::make_unique<VerilatedContext>();
        Vrelock_tb check(context.get(), "check");
        check.eval();
        probes = check.probes;
    }

    std::vector<Trial> trials = plan_trials(settings);
    std::atomic<size_t> next{0};
    std::vector<std::thread> workers;
    for (int j = 0; j < std::max(1, jobs); ++j)
        workers.emplace_back([&] {
            for (size_t index = next++; index < trials.size(); index = next++) {
                Trial& trial = trials[index];
                trial.at_limit = simulate(trial.plan, kLimit, probes);
                trial.before = simulate(trial.plan, kLimit - 1, probes);
            }
        });
    for (std::thread& worker : workers)
        worker.join();

    FILE* log = log_name ? std::fopen(log_name, "w") : nullptr;
    if (log_name && !log) {
        std::printf("relock: FAIL, cannot write %s\n", log_name);
        return 1;
    }
    for (const Trial& trial : trials)
        describe(log ? log : stdout, trial);
    if (log)
        std::fclose(log);

    // group summaries
    if (!probes)
        std::printf("relock: the lane training probes are not built in, so the link is taken as ready when its "
                    "lanes are locked and wrong offsets are not counted\n");
    int total = 0, over = 0, unmeasured = 0, worst = -1;
    bool directed_short = false;
    for (int group = 0; group < kGroups; ++group) {
        Range release, all_locked, ready;
        int count = 0, misses = 0, errors = 0, early = 0, long_held = 0, lanes = 0;
        int held_worst[2][32] = {};          // worst ready by fault and longest wrong offset
        bool held_seen[2][32] = {};
        const Trial* worst_trial = nullptr;
        int worst_ready = -1;
        for (const Trial& trial : trials) {
            if (trial.plan.group != group)
                continue;
            const Outcome& o = trial.at_limit;
            ++count;
            if (!o.error.empty() || !trial.before.error.empty()) {
                ++errors;
                continue;
            }
            misses += !trial.pass();
            early += trial.before.error.empty() && trial.before.run == kLimit - 1;

            // a link that never became ready counts as ready after the run
            int link_ready = probes ? o.ready : o.all_locked;
            if (link_ready == kNone)
                link_ready = kAfter + 1;
            release.add(o.release);
            all_locked.add(o.all_locked);
            ready.add(link_ready);
            if (link_ready > worst_ready) {
                worst_ready = link_ready;
                worst_trial = &trial;
            }

            int longest = 0;
            for (int lane = 0; lane < kLanes; ++lane) {
                ++lanes;
                long_held += o.held[lane] >= 8;
                longest = std::max(longest, o.held[lane]);
            }
            if (longest < 32) {
                held_seen[trial.plan.fault][longest] = true;
                held_worst[trial.plan.fault][longest] = std::max(held_worst[trial.plan.fault][longest], link_ready);
            }
        }
        if (count == 0)
            continue;

        std::printf("%s: %d trials, %d over 256, %d not measured; frames from r to rx_rst release %s, "
                    "to all lanes locked %s, to link ready %s; %d also run from r + 255",
                    kGroupNames[group], count, misses, errors, release.text().c_str(), all_locked.text().c_str(),
                    ready.text().c_str(), early);
        if (probes && group < 3)
            std::printf("; a wrong offset held 8 or more dwell frames in %d of %d lanes", long_held, lanes);
        if (probes && group == 3)
            for (int fault = 0; fault < 2; ++fault)
                for (int held : {8, 15, 16}) {
                    std::printf("; %s held %d: ", fault == kClockStop ? "stop" : "reset", held);
                    if (held_seen[fault][held])
                        std::printf("ready r + %d", held_worst[fault][held]);
                    else
                        std::printf("not reached");
                    directed_short |= !held_seen[fault][held] && (held == 8 || held == 16);
                }
        if (worst_trial)
            std::printf("; worst %s at clock %d ps, skew %d %d %d %d ps, %d%% hits, seed %llx, span %d",
                        worst_trial->plan.fault == kClockStop ? "clock stop" : "rx reset", worst_trial->plan.clock_ps,
                        worst_trial->plan.skew_ps[0], worst_trial->plan.skew_ps[1], worst_trial->plan.skew_ps[2],
                        worst_trial->plan.skew_ps[3], worst_trial->plan.occupancy,
                        (unsigned long long)worst_trial->plan.seed, worst_trial->plan.span);
        std::printf("\n");
        total += count;
        over += misses;
        unmeasured += errors;
        worst = std::max(worst, worst_ready);
    }

    for (const Trial& trial : trials)
        if (!trial.at_limit.error.empty() || !trial.before.error.empty() || trial.plan.group == 4) {
            bool measured = trial.at_limit.error.empty() && trial.before.error.empty();
            std::printf("  %s", measured ? "" : "not measured: ");
            describe(stdout, trial);
        }
    if (directed_short)
        std::printf("relock: the wrong-offset spans did not hold a wrong offset for 8 and 16 dwell frames\n");

    std::string worst_text = worst > kAfter ? "more than " + std::to_string(kAfter) : std::to_string(worst);
    std::printf("relock: %d trials, worst %s frames from r to link run, %d over 256\n", total, worst_text.c_str(),
                over);
    if (total == 0 || over > 0 || unmeasured > 0 || directed_short) {
        std::printf("relock: FAIL%s%s%s%s\n", total == 0 ? ", no trial ran" : "",
                    over > 0 ? ", links ran only after the orbit frame at r + 256" : "",
                    unmeasured > 0 ? ", trials not measured" : "",
                    directed_short ? ", wrong-offset trials short" : "");
        return 1;
    }
    std::printf("relock: PASS\n");
    return 0;
}
