// ============================================================================
// design.cpp  Receivers, release, engines, vote, output and readout
// ============================================================================

#include <algorithm>
#include <deque>
#include <map>
#include <set>
#include <stdexcept>

#include "dtbx/model.h"
#include "engine_tables.h"
#include "readout.h"

namespace dtbx {

namespace {

constexpr int kGhostDistance    = 16;
constexpr int kQueueDepth       = 8;
constexpr int kReleaseDepth     = 8;
constexpr int kDeadlineCycles   = 8;
constexpr int kStoreAge         = 30;
constexpr int kGhostAge         = 53;
constexpr int kFifoDepth        = 512;
constexpr int kResyncDecode     = 3;
constexpr int kLaneLatency      = 5;
constexpr int kSolutionDepth    = 8;
constexpr int kRangeMargin      = 3;
constexpr int kStopFlush        = 2;
constexpr int kBinClearDelay    = 10;
constexpr int kWindowLow        = -16;
constexpr int kWindowHigh       = 1;
constexpr int kLinkFlagSpan     = 20;
constexpr int kResyncBefore     = 36;
constexpr int kResyncAfter      = 17;
constexpr int kUnlockHeaders    = 4;
constexpr int kBufferSlots      = 1024;
constexpr int kGhostEntries     = 4;

constexpr uint16_t kAcceptLatencyRegister = 0x0010;
constexpr uint16_t kWindowRegister        = 0x0014;
constexpr uint16_t kWireEnableRegister    = 0x0100;

int64_t floor_div(int64_t a, int64_t b)
{
    int64_t q = a / b;
    return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

int modulo(int64_t a, int m)
{
    int64_t r = a % m;
    return int(r < 0 ? r + m : r);
}

// Difference of two 6-bit crossings, taken into -32..31
int difference64(int a, int b)
{
    int d = (a - b) & 63;
    return d >= 32 ? d - 64 : d;
}

bool header_valid(uint8_t lane) { return ((lane >> 6) == 1) || ((lane >> 6) == 2); }
bool header_flag(uint8_t lane) { return (lane >> 6) == 2; }

// ----------------------------------------------------------------------------
// Link receiver, rx side
// ----------------------------------------------------------------------------

enum FrameStatus : uint8_t { kGood, kBad, kMissing };

struct RxFrame {
    uint8_t  status = kMissing;
    bool     hit_valid = false;
    uint32_t hit = 0;
    int      count = 0;
};

// RATE_GATE in force at a frame index, from the changes in index order
int gate_length(const std::vector<std::pair<int64_t, int>>& changes, int64_t index)
{
    int orbits = 1;
    for (const auto& change : changes)
        if (change.first <= index)
            orbits = change.second;
    return std::max(orbits, 1);
}

std::vector<RxFrame> receive(const std::vector<Frame>& frames, int link,
                             const std::vector<std::pair<int64_t, int>>& gate_changes,
                             LinkCounters& counters, std::vector<RateGate>& gates, std::vector<LinkRun>& runs)
{
    std::vector<RxFrame> result(frames.size());
    bool running = false;
    bool ever_ran = false;
    int64_t clean_since = 0;
    int count = 0;
    int invalid_run[4] = {0, 0, 0, 0};

    bool gate_open = false;
    int gate_orbit = 0;
    int gate_orbits = 1;
    RateGate gate;
    LinkRun run;
    run.link = link;
    gate.link = link;

    for (size_t index = 0; index < frames.size(); ++index) {
        const Frame& frame = frames[index];
        RxFrame& out = result[index];
        bool present = frame.state == FrameState::kSent;
        bool headers = present;
        for (int lane = 0; lane < 4 && present; ++lane)
            headers = headers && header_valid(frame.lanes[size_t(lane)]);

        // Search and relock
        if (!running) {
            if (!headers) {
                clean_since = int64_t(index) + 1;
                continue;
            }
            bool orbit = header_flag(frame.lanes[1]) && header_flag(frame.lanes[3]);
            if (!orbit || int64_t(index) < clean_since + kRelockFrames)
                continue;
            running = true;
            run.first = int64_t(index);
            if (ever_ran)
                ++counters.relocks;
            ever_ran = true;
            count = 0;
            for (int& run : invalid_run)
                run = 0;
            if (!gate_open) {
                gate_open = true;
                gate_orbit = 0;
                gate_orbits = gate_length(gate_changes, int64_t(index));
                gate.counts.fill(0);
            }
        }

        // Running. A lost frame reaches the lanes as a line without valid
        // headers, so it is bad until a lane has seen four of them, as a
        // corrupted frame is, and only a stopped clock ends the run at once.
        if (frame.state == FrameState::kClockStopped) {
            running = false;
            run.end = int64_t(index);
            runs.push_back(run);
            clean_since = int64_t(index) + 1;
            continue;
        }
        out.count = count;
        bool lost_lane = false;
        for (int lane = 0; lane < 4; ++lane) {
            if (present && header_valid(frame.lanes[size_t(lane)]))
                invalid_run[lane] = 0;
            else if (++invalid_run[lane] >= kUnlockHeaders)
                lost_lane = true;
        }
        bool good = headers &&
                    header_flag(frame.lanes[0]) == header_flag(frame.lanes[2]) &&
                    header_flag(frame.lanes[1]) == header_flag(frame.lanes[3]);
        bool orbit = headers && header_flag(frame.lanes[1]) && header_flag(frame.lanes[3]);
        bool misplaced = orbit && count != 0;
        if (count == 0 && !orbit)
            good = false;
        if (misplaced)
            good = false;
        bool valid = header_flag(frame.lanes[0]);
        uint32_t payload = 0;
        for (int lane = 0; lane < 4; ++lane)
            payload |= uint32_t(frame.lanes[size_t(lane)] & 0x3f) << (18 - 6 * lane);
        payload ^= keystream(count);
        if (good && valid && crc3(payload >> 3) != (payload & 7))
            good = false;

        out.status = good ? kGood : kBad;
        out.hit_valid = good && valid;
        out.hit = payload;

        // Rate counters see every good hit, before the mask
        if (gate_open) {
            if (good && orbit && count == 0 && int64_t(index) > 0 && result[index - 1].status != kMissing) {
                if (++gate_orbit >= gate_orbits) {
                    gate.end_frame = int64_t(index);
                    gates.push_back(gate);
                    gate.counts.fill(0);
                    gate_orbit = 0;
                    gate_orbits = gate_length(gate_changes, int64_t(index));
                }
            }
            if (out.hit_valid)
                ++gate.counts[size_t((payload >> 18) & 63)];
        }

        count = (count + 1) % kOrbitLength;
        if (lost_lane || misplaced) {
            running = false;
            run.end = int64_t(index) + 1;
            runs.push_back(run);
            clean_since = int64_t(index) + 1;
        }
    }
    if (running) {
        run.end = int64_t(frames.size());
        runs.push_back(run);
    }
    // A stopped forwarded clock also strands the frames still inside the receiver
    for (size_t index = 1; index < frames.size(); ++index)
        if (frames[index].state == FrameState::kClockStopped &&
            frames[index - 1].state != FrameState::kClockStopped)
            for (size_t back = 1; back <= size_t(kStopFlush) && back <= index; ++back)
                result[index - back] = RxFrame{};

    return result;
}

// ----------------------------------------------------------------------------
// Engine state
// ----------------------------------------------------------------------------

struct GroupHit {
    int     layer = 0;
    int     j = 0;
    int     cross6 = 0;
    int     fine = 0;
    int64_t crossing = 0;    // full, on the crossing count
};

struct StoreSlot {
    bool valid = false;
    int  cross6 = 0;
    int  fine = 0;
    int  parity = 0;
};

struct Job {
    int entry = 0;
    std::array<int, 4> time {{0, 0, 0, 0}};
    uint16_t hits = 0;
};

struct Accumulation {
    int64_t  cycle = 0;
    bool     four = false;
    uint16_t hits = 0;
    std::array<bool, 4>    kept {{false, false, false, false}};
    std::array<int64_t, 4> bin {{0, 0, 0, 0}};
    std::array<int, 4>     angle {{0, 0, 0, 0}};
};

struct Solution {
    int64_t  bin = 0;
    bool     four = false;
    int      angle = 0;
    uint16_t hits = 0;
};

struct BinSlot {
    bool     valid = false;
    int      tag = 0;
    int      q = 0;
    int      count = 0;
    int      angle = 0;
    uint16_t hits = 0;
};

struct GhostEntry {
    bool     valid = false;
    int      bin6 = 0;
    uint16_t hits = 0;
};

struct Candidate {
    int      q = 0;
    int      count = 0;
    int      angle = 0;
    uint16_t hits = 0;
    bool     ghost = false;
    int rank() const { return q * 16 + count; }
};

struct Group {
    StoreSlot store[16];
    std::deque<GroupHit> queue;
    bool      busy = false;
    GroupHit  current;
    std::vector<Job> jobs;
    size_t    next_job = 0;
    std::deque<Accumulation> pending;
    std::deque<Solution> solutions;
    int       step = 0;              // lateralities of the current job already issued
    Accumulation partial;
    TraceRecord  partial_record;
    BinSlot   bins[32];
    GhostEntry ghosts[kGhostEntries];
    int       ghost_next = 0;
    Candidate previous;

    void clear()
    {
        for (auto& cell : store)
            cell = StoreSlot{};
        queue.clear();
        busy = false;
        jobs.clear();
        next_job = 0;
        pending.clear();
        solutions.clear();
        step = 0;
        for (auto& bin : bins)
            bin = BinSlot{};
        for (auto& ghost : ghosts)
            ghost = GhostEntry{};
        ghost_next = 0;
    }

    bool idle() const { return queue.empty() && pending.empty() && solutions.empty() && (!busy || next_job >= jobs.size()); }
};

uint16_t nibble(int layer, int j, int parity)
{
    return uint16_t((8 | (j << 1) | parity) << (4 * layer));
}

int64_t ceil_orbit(int64_t count)
{
    return (count + kOrbitLength - 1) / kOrbitLength * kOrbitLength;
}

bool covers(uint16_t ghost, uint16_t candidate)
{
    for (int layer = 0; layer < 4; ++layer) {
        int c = (candidate >> (4 * layer)) & 15;
        if ((c & 8) && ((ghost >> (4 * layer)) & 15) != c)
            return false;
    }
    return true;
}

// Hits of g in j 2, 3 against hits of g + 1 in j 0, 1
bool shares(uint16_t lower, uint16_t upper)
{
    for (int layer = 0; layer < 4; ++layer) {
        int a = (lower >> (4 * layer)) & 15;
        int b = (upper >> (4 * layer)) & 15;
        if (!(a & 8) || !(b & 8))
            continue;
        int ja = (a >> 1) & 3;
        int jb = (b >> 1) & 3;
        if (ja >= 2 && jb == ja - 2 && (a & 1) == (b & 1))
            return true;
    }
    return false;
}

struct ReleaseHit {
    int     link = 0;
    int     layer = 0;
    int     cell = 0;     // global
    int     fine = 0;
    int64_t crossing = 0;
};

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

class Design {
public:
    Design(const std::array<std::vector<Frame>, kLinks>& frames, const std::vector<uint8_t>& timing,
           const DesignConfig& config)
        : frames_(frames), timing_(timing), config_(config), tables_(engine_tables())
    {
        length_ = int64_t(timing.size());
        for (const auto& link : frames)
            if (int64_t(link.size()) != length_)
                throw std::invalid_argument("frame and timing streams differ in length");
        if (config.window < 1 || config.window > 32)
            throw std::invalid_argument("window must be 1..32");
        if (config.rate_gate_orbits < 1 || config.rate_gate_orbits > 65535)
            throw std::invalid_argument("rate_gate_orbits must be 1..65535");
        if (config.accept_latency < 0 || config.accept_latency > 4095)
            throw std::invalid_argument("accept_latency must be 0..4095");
        for (int g = 0; g < kGroups; ++g)
            for (int j = 0; j < 4; ++j) {
                int cell = 2 * g - 1 + j;
                if (cell >= 0 && cell < kCells)
                    group_links_[g] |= 1 << (cell / 16);
            }
        for (const MemoryError& error : config.memory_errors)
            memory_errors_[{error.link, error.frame}] ^= error.flips;

        // Timed register writes, in crossing order
        gate_changes_.push_back({0, config.rate_gate_orbits});
        std::vector<RegisterWrite> writes = config.writes;
        std::stable_sort(writes.begin(), writes.end(),
                         [](const RegisterWrite& a, const RegisterWrite& b) { return a.crossing < b.crossing; });
        for (const RegisterWrite& write : writes) {
            RegisterInfo info;
            if (!register_info(write.address, info) || info.access == Access::kReadOnly)
                continue;
            if (info.name == "SOFT_RESET")
                throw std::invalid_argument("SOFT_RESET is not a timed write, the domain reset is a case of its own");
            uint32_t data = write.data & info.mask;
            if (info.name == "RATE_GATE")
                gate_changes_.push_back({write.crossing, int(data)});
            else if (info.name == "ECC_INJECT" && data)
                injections_.push_back({write.crossing, data & 2 ? 3ull : 1ull});
            else if (info.domain == Domain::kEngine)
                writes_[write.address].push_back({write.crossing, data});
        }

        // An eth reset returns RATE_GATE to one orbit
        for (const ResetSpan& span : config.eth_resets)
            gate_changes_.push_back({span.first / 2, 1});
        std::stable_sort(gate_changes_.begin(), gate_changes_.end(),
                         [](const auto& a, const auto& b) { return a.first < b.first; });
    }

    Output run()
    {
        for (int link = 0; link < kLinks; ++link) {
            rx_[link] = receive(frames_[size_t(link)], link, gate_changes_, output_.links[size_t(link)],
                                output_.rates, output_.link_runs);
            buffer_[link].assign(kBufferSlots, secded_encode(0));
        }
        std::stable_sort(output_.rates.begin(), output_.rates.end(),
                         [](const RateGate& a, const RateGate& b) { return a.end_frame < b.end_frame; });

        sync_ = config_.sync_crossing >= 0 ? config_.sync_crossing : find_sync();
        output_.sync_crossing = sync_;
        output_.frames.resize(size_t(length_));
        for (int64_t& next : fifo_next_)
            next = sync_ < 0 ? 0 : sync_;

        for (int64_t index = 0; index < length_; ++index) {
            if (sync_ < 0 || index < sync_) {
                OutputFrame& frame = output_.frames[size_t(index)];
                frame.word = 0x8;
                frame.lanes = encode_lanes(false, false, frame.word, 0);
                continue;
            }
            crossing(index - sync_);
        }
        derandomize(built_, config_, output_);
        return std::move(output_);
    }

private:
    // ------------------------------------------------------------------------
    // Timing decoder
    // ------------------------------------------------------------------------

    static bool parity_ok(uint8_t word) { return (__builtin_popcount(word & 15) & 1) == 0; }

    int64_t find_sync() const
    {
        int state = 0;
        int64_t candidate = 0;
        for (int64_t index = 0; index < length_; ++index) {
            uint8_t word = timing_[size_t(index)];
            bool good = parity_ok(word);
            bool orbit = good && (word & 8);
            if (state == 0) {
                if (orbit) {
                    candidate = index;
                    state = 1;
                }
            } else if (state == 1) {
                if (!good)
                    state = 0;
                else if (orbit && index - candidate == kOrbitLength) {
                    candidate = index;
                    state = 2;
                } else if (orbit)
                    candidate = index;
            } else if (index - candidate == kOrbitLength) {
                if (orbit)
                    return index;
                state = 0;
            }
        }
        return -1;
    }

    // ------------------------------------------------------------------------
    // One crossing on the count, C = index - sync
    // ------------------------------------------------------------------------

    void crossing(int64_t count)
    {
        int64_t index = count + sync_;

        // Resync clear at the orbit start
        if (pending_resync_ && count == resync_at_) {
            readout(count);
            clear_all(count);
            pending_resync_ = false;
        } else {
            readout(count);
        }

        // Phase 0 housekeeping
        int aged = modulo(count - kStoreAge, 64);
        for (Group& group : groups_)
            for (auto& cell : group.store)
                if (cell.valid && cell.cross6 == aged)
                    cell.valid = false;
        for (Group& group : groups_)
            group.bins[modulo(count - kBinClearDelay, 32)].valid = false;
        int expired = modulo(count - kGhostAge, 64);
        for (Group& group : groups_)
            for (GhostEntry& ghost : group.ghosts)
                if (ghost.valid && ghost.bin6 == expired)
                    ghost.valid = false;

        for (int link = 0; link < kLinks; ++link)
            read_frame(link, count);
        timing_word(count, index);

        cycle(2 * count);
        release(count - kReleaseDelay);
        release(count + 1 - kReleaseDelay);
        cycle(2 * count + 1);

        emit(count, index);
    }

    void clear_all(int64_t count)
    {
        for (Group& group : groups_)
            group.clear();
        for (auto& fifo : release_fifo_)
            fifo.clear();
        router_.clear();
        transport_.clear();
        release_floor_ = count;
    }

    // ------------------------------------------------------------------------
    // Receiver read side, late rule, latency buffer
    // ------------------------------------------------------------------------

    void read_frame(int link, int64_t count)
    {
        int64_t frame = count - kReadDelay;
        if (frame < 0)
            return;
        LinkCounters& counters = output_.links[size_t(link)];
        int f = modulo(frame, kOrbitLength);

        // Crossing FIFO: written frames up to this arrival, stale heads dropped
        auto& fifo = fifo_[link];
        int64_t arrived = frame + sync_;
        while (fifo_next_[link] <= arrived) {
            const RxFrame& written = rx_[link][size_t(fifo_next_[link])];
            if (written.status != kMissing)
                fifo.push_back(written);
            ++fifo_next_[link];
        }
        while (fifo.size() > size_t(kFifoDepth))
            fifo.pop_front();
        RxFrame rx;
        while (!fifo.empty()) {
            int age = modulo(f - fifo.front().count, kOrbitLength);
            if (age == 0) {
                rx = fifo.front();
                fifo.pop_front();
                break;
            }
            if (age >= kOrbitLength / 2)
                break;
            ++counters.stale;
            fifo.pop_front();
        }
        uint8_t status = rx.status;
        status_[link].push_back(status);

        if (status == kMissing)
            ++counters.missing;
        else if (status == kBad)
            ++counters.bad;
        else
            ++counters.frames_ok;

        // Latency buffer slot {valid, bad, hit, f[5:0]}
        bool hit_valid = status == kGood && rx.hit_valid;
        uint32_t data = (hit_valid ? 1u << 31 : 0) | (status != kGood ? 1u << 30 : 0) |
                        ((hit_valid ? rx.hit : 0) << 6) | uint32_t(f & 63);
        uint64_t code = secded_encode(data);
        auto error = memory_errors_.find({link, frame + sync_});
        if (error != memory_errors_.end())
            code ^= error->second;
        uint64_t injected = 0;
        while (link == 0 && next_injection_ < injections_.size() &&
               injections_[next_injection_].first <= count + sync_)
            injected |= injections_[next_injection_++].second;
        code ^= injected;
        buffer_[link][size_t(modulo(frame, kBufferSlots))] = code;

        if (!hit_valid)
            return;
        ++counters.hits;
        int h = int((rx.hit >> 6) & 0xfff);
        int delta = modulo(f - h, kOrbitLength);
        if (delta > kFrontEndAllowance) {
            ++counters.late;
            return;
        }
        int channel = int((rx.hit >> 18) & 63);
        // The enable bit in force as the frame is read, phase 1 of crossing f + 7
        if (!((wire_enable(link, frame + kReadDelay - 1 + sync_) >> channel) & 1)) {
            ++counters.masked;
            return;
        }
        ReleaseHit hit;
        hit.link = link;
        hit.layer = channel >> 4;
        hit.cell = 16 * link + (channel & 15);
        hit.fine = int((rx.hit >> 3) & 7);
        hit.crossing = frame - delta;
        waiting_[link][hit.crossing].push_back(hit);
    }

    // ------------------------------------------------------------------------
    // Engine registers in force at phase 0 of a crossing index
    // ------------------------------------------------------------------------

    uint32_t setting(uint16_t address, int64_t index, uint32_t value) const
    {
        auto found = writes_.find(address);
        if (found != writes_.end())
            for (const auto& write : found->second)
                if (write.first <= index)
                    value = write.second;
        return value;
    }

    uint64_t wire_enable(int link, int64_t index) const
    {
        uint64_t value = config_.wire_enable[size_t(link)];
        uint16_t address = uint16_t(kWireEnableRegister + 8 * link);
        uint64_t low = setting(address, index, uint32_t(value));
        uint64_t high = setting(uint16_t(address + 4), index, uint32_t(value >> 32));
        return low | (high << 32);
    }

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------

    // Crossing t is released in phase 1 of t + 11 from the frames read by
    // then (t to t + 3), and in phase 1 of t + 12 from frame t + 4, ahead of
    // the early part of crossing t + 1
    void release(int64_t t)
    {
        for (int link = 0; link < kLinks; ++link) {
            auto& waiting = waiting_[link];
            while (!waiting.empty() && waiting.begin()->first < t)
                waiting.erase(waiting.begin());
            auto found = waiting.find(t);
            if (found == waiting.end())
                continue;
            if (t >= release_floor_)
                for (const ReleaseHit& hit : found->second)
                    if (release_fifo_[link].size() < size_t(kReleaseDepth))
                        release_fifo_[link].push_back(hit);
            waiting.erase(found);
        }
    }

    // ------------------------------------------------------------------------
    // Engine cycle
    // ------------------------------------------------------------------------

    void cycle(int64_t cycle_number)
    {
        // Hits popped two cycles ago reach the queues now, through the
        // router and the transport stage
        std::vector<ReleaseHit> arriving;
        arriving.swap(transport_);
        transport_.swap(router_);

        for (int g = 0; g < kGroups; ++g) {
            Group& group = groups_[size_t(g)];
            size_t held = group.queue.size();
            if (!group.idle())
                sequence(g, group, cycle_number);

            for (const ReleaseHit& hit : arriving) {
                for (int target : {(hit.cell + 1) / 2 - 1, (hit.cell + 1) / 2}) {
                    if (target != g)
                        continue;
                    GroupHit entry;
                    entry.layer = hit.layer;
                    entry.j = hit.cell - (2 * g - 1);
                    entry.cross6 = modulo(hit.crossing, 64);
                    entry.fine = hit.fine;
                    entry.crossing = hit.crossing;
                    if (held >= size_t(kQueueDepth)) {
                        ++output_.engines[size_t(g)].overflow;
                        trace_hit(TraceRecord::kQueueDrop, g, cycle_number, entry, 0, 0);
                    } else {
                        group.queue.push_back(entry);
                        ++held;
                    }
                }
            }
        }

        for (int link = 0; link < kLinks; ++link) {
            if (release_fifo_[link].empty())
                continue;
            router_.push_back(release_fifo_[link].front());
            release_fifo_[link].pop_front();
        }
    }

    size_t work_left(const Group& group) const
    {
        size_t cycles = 0;
        for (size_t index = group.next_job; index < group.jobs.size(); ++index)
            cycles += size_t(tables_.shape[size_t(group.jobs[index].entry)].lateralities);
        return cycles - size_t(group.step);
    }

    void sequence(int g, Group& group, int64_t cycle_number)
    {
        EngineCounters& counters = output_.engines[size_t(g)];

        // One solution applied per cycle, then the lane results of five cycles ago queued
        if (!group.solutions.empty()) {
            const Solution& head = group.solutions.front();
            if (cycle_number <= 2 * (head.bin + kReadoutDelay) - 1)
                apply(g, group, head, cycle_number);
            else
                ++counters.late;
            group.solutions.pop_front();
        }
        while (!group.pending.empty() && group.pending.front().cycle <= cycle_number) {
            const Accumulation& result = group.pending.front();
            for (int lane = 0; lane < 4; ++lane) {
                if (!result.kept[size_t(lane)])
                    continue;
                if (group.solutions.size() >= size_t(kSolutionDepth)) {
                    ++counters.queue_full;
                    continue;
                }
                group.solutions.push_back(Solution{result.bin[size_t(lane)], result.four,
                                                   result.angle[size_t(lane)], result.hits});
            }
            group.pending.pop_front();
        }

        // Step 1: issue or cut; one lane, so a job takes a cycle per laterality
        size_t remaining = group.busy ? work_left(group) : 0;
        if (remaining > 0) {
            int64_t deadline = 2 * (group.current.crossing + kReleaseDelay) + kDeadlineCycles;
            const Job& job = group.jobs[group.next_job];
            int lateralities = tables_.shape[size_t(job.entry)].lateralities;
            if (group.step > 0 || cycle_number <= deadline) {
                issue(g, group, job, cycle_number, group.step);
                if (++group.step == lateralities) {
                    group.step = 0;
                    ++group.next_job;
                }
            } else {
                ++counters.cut;
                trace_hit(TraceRecord::kCut, g, cycle_number, group.current, 0,
                          int(group.jobs.size() - group.next_job));
                group.next_job = group.jobs.size();
            }
        }

        // Step 2: pop, store write, job formation
        if (remaining <= 1 && !group.queue.empty()) {
            GroupHit hit = group.queue.front();
            group.queue.pop_front();
            int cell = hit.layer * 4 + hit.j;
            StoreSlot& target = group.store[cell];
            if (target.valid)
                ++counters.displaced;
            int parity = target.parity ^ 1;
            target = StoreSlot{true, hit.cross6, hit.fine, parity};
            group.current = hit;
            group.busy = true;
            form_jobs(group, hit, parity);
            trace_hit(TraceRecord::kPop, g, cycle_number, hit, parity, int(group.jobs.size()));
        } else if (remaining <= 1) {
            group.busy = false;
        }
    }

    void form_jobs(Group& group, const GroupHit& hit, int parity)
    {
        group.jobs.clear();
        group.next_job = 0;
        for (int entry = 0; entry < tables_.shape_entries; ++entry) {
            const ShapeEntry& shape = tables_.shape[size_t(entry)];
            if (!((shape.present >> hit.layer) & 1))
                continue;
            int base = hit.j - shape.offset[size_t(hit.layer)];
            int partner_layer[3];
            int partner_j[3];
            int partners = 0;
            bool fits = true;
            for (int layer = 0; layer < 4; ++layer) {
                if (layer == hit.layer || !((shape.present >> layer) & 1))
                    continue;
                int j = base + shape.offset[size_t(layer)];
                if (j < 0 || j > 3)
                    fits = false;
                partner_layer[partners] = layer;
                partner_j[partners] = j;
                ++partners;
            }
            if (!fits)
                continue;

            Job job;
            job.entry = entry;
            job.time[size_t(hit.layer)] = hit.fine;
            job.hits = nibble(hit.layer, hit.j, parity);
            bool usable = true;
            for (int k = 0; k < partners && usable; ++k) {
                const StoreSlot& partner = group.store[partner_layer[k] * 4 + partner_j[k]];
                if (!partner.valid) {
                    usable = false;
                    break;
                }
                int dt = difference64(partner.cross6, hit.cross6);
                job.time[size_t(partner_layer[k])] = 8 * dt + partner.fine;
                job.hits = uint16_t(job.hits | nibble(partner_layer[k], partner_j[k], partner.parity));
            }
            if (usable)
                group.jobs.push_back(job);
        }
    }

    void issue(int g, Group& group, const Job& job, int64_t cycle_number, int lane)
    {
        const ShapeEntry& shape = tables_.shape[size_t(job.entry)];
        bool last = lane + 1 == shape.lateralities;
        if (lane == 0) {
            group.partial = Accumulation{};
            group.partial.four = shape.four;
            group.partial.hits = job.hits;
            group.partial_record = TraceRecord{};
        }
        Accumulation& result = group.partial;
        result.cycle = cycle_number + kLaneLatency;

        TraceRecord& record = group.partial_record;
        bool tracing = config_.trace;

        {
            const Item& item = tables_.item[size_t(job.entry)][size_t(lane)];
            if (!item.valid)
                throw std::logic_error("laterality beyond the entry's items");
            int64_t numerator = item.kt;
            for (int layer = 0; layer < 4; ++layer)
                if ((shape.present >> layer) & 1)
                    numerator += int64_t(item.coefficient[size_t(layer)]) * job.time[size_t(layer)];
            int64_t t0 = floor_div(numerator, item.denominator);

            bool in_range = true;
            int64_t drift[4] = {0, 0, 0, 0};
            for (int layer = 0; layer < 4; ++layer) {
                if (!((shape.present >> layer) & 1))
                    continue;
                drift[layer] = job.time[size_t(layer)] - t0;
                if (drift[layer] < -kRangeMargin || drift[layer] > tables_.max_drift + kRangeMargin)
                    in_range = false;
            }
            uint8_t status = kLaneKept;
            if (!in_range) {
                status = kLaneRange;
            } else if (shape.four) {
                int64_t s[4];
                for (int layer = 0; layer < 4; ++layer)
                    s[layer] = ((item.sides >> layer) & 1) ? 1 : -1;
                int64_t r1 = s[0] * drift[0] - 2 * s[1] * drift[1] + s[2] * drift[2] + item.k1;
                int64_t r2 = s[1] * drift[1] - 2 * s[2] * drift[2] + s[3] * drift[3] + item.k2;
                record.lane_residual[size_t(lane)] = int32_t(std::max(std::abs(r1), std::abs(r2)));
                if (std::abs(r1) > tables_.straightness || std::abs(r2) > tables_.straightness)
                    status = kLaneStraight;
            }

            int64_t bin = 0;
            int angle = 0;
            if (status == kLaneKept) {
                int64_t side = ((item.sides >> item.pair_i) & 1) ? 1 : -1;
                int64_t u = side * (job.time[size_t(item.pair_j)] - job.time[size_t(item.pair_i)]) + item.xdt;
                int64_t bucket = std::clamp<int64_t>(floor_div(u, 8), -32, 31);
                int address = (item.rom_class << 6) | int(bucket & 63);
                angle = tables_.angle[size_t(address)];
                int64_t offset = floor_div(t0 + tables_.correction[size_t(address)], 8);
                bin = group.current.crossing + offset;
                if (offset < kWindowLow || offset > kWindowHigh) {
                    status = kLaneWindow;
                    ++output_.engines[size_t(g)].out_of_window;
                }
            }
            if (status == kLaneKept) {
                result.kept[size_t(lane)] = true;
                result.bin[size_t(lane)] = bin;
                result.angle[size_t(lane)] = angle;
            }

            // A three-layer solution is queued five cycles after its own issue
            if (!shape.four && status == kLaneKept) {
                Accumulation single;
                single.cycle = result.cycle;
                single.four = false;
                single.hits = job.hits;
                single.kept[size_t(lane)] = true;
                single.bin[size_t(lane)] = bin;
                single.angle[size_t(lane)] = angle;
                group.pending.push_back(single);
            }
            record.lane_status[size_t(lane)] = status;
            record.lane_bin[size_t(lane)] = status == kLaneKept || status == kLaneWindow ? bin + sync_ : 0;
            record.lane_t0[size_t(lane)] = int32_t(t0);
        }
        if (!last)
            return;

        // Four-layer jobs keep only their straightest kept laterality that is
        // applied before its bin is read
        if (shape.four) {
            int best = -1;
            for (int lane = 0; lane < 4; ++lane)
                if (result.kept[size_t(lane)] &&
                    cycle_number + kLaneLatency + 1 <= 2 * (result.bin[size_t(lane)] + kReadoutDelay) - 1 &&
                    (best < 0 || record.lane_residual[size_t(lane)] < record.lane_residual[size_t(best)] ||
                     (record.lane_residual[size_t(lane)] == record.lane_residual[size_t(best)] &&
                      record.lane_t0[size_t(lane)] > record.lane_t0[size_t(best)])))
                    best = lane;
            for (int lane = 0; lane < 4; ++lane)
                if (lane != best)
                    result.kept[size_t(lane)] = false;
            group.pending.push_back(result);
        }

        if (tracing) {
            record.kind = TraceRecord::kIssue;
            record.group = g;
            record.cycle = cycle_number + 2 * sync_;
            record.crossing = group.current.crossing + sync_;
            record.layer = group.current.layer;
            record.j = group.current.j;
            record.fine = group.current.fine;
            record.entry = job.entry;
            record.value = job.hits;
            output_.trace.push_back(record);
        }
    }

    void apply(int g, Group& group, const Solution& solution, int64_t cycle_number)
    {
        int quality = solution.four ? 2 : 1;
        BinSlot& slot = group.bins[modulo(solution.bin, 32)];
        int tag = modulo(solution.bin, 64);
        if (!slot.valid || slot.tag != tag) {
            slot = BinSlot{};
            slot.valid = true;
            slot.tag = tag;
        }
        if (quality > slot.q) {
            slot.q = quality;
            slot.count = 1;
            slot.angle = solution.angle;
            slot.hits = solution.hits;
            if (quality == 2) {
                GhostEntry& ghost = group.ghosts[group.ghost_next];
                ghost.valid = true;
                ghost.bin6 = tag;
                ghost.hits = solution.hits;
                group.ghost_next = (group.ghost_next + 1) % kGhostEntries;
            }
        } else if (quality == slot.q) {
            slot.count = std::min(slot.count + 1, 15);
        }
        if (config_.trace) {
            TraceRecord record;
            record.kind = TraceRecord::kAccumulate;
            record.group = g;
            record.cycle = cycle_number + 2 * sync_;
            record.crossing = solution.bin + sync_;
            record.jobs = 1;
            record.value = uint32_t(slot.q * 16 + slot.count);
            output_.trace.push_back(record);
        }
    }

    // ------------------------------------------------------------------------
    // Readout and vote at C = n + 36
    // ------------------------------------------------------------------------

    Candidate candidate(Group& group, int64_t bin) const
    {
        Candidate result;
        const BinSlot& slot = group.bins[modulo(bin, 32)];
        if (!slot.valid || slot.tag != modulo(bin, 64))
            return result;
        result.q = slot.q;
        result.count = slot.count;
        result.angle = slot.angle;
        result.hits = slot.hits;
        return result;
    }

    void readout(int64_t count)
    {
        int64_t n = count - kReadoutDelay;
        std::array<Candidate, kGroups> current;
        std::array<Candidate, kGroups> following;
        std::array<Candidate, kGroups> previous;

        for (int g = 0; g < kGroups; ++g) {
            Group& group = groups_[size_t(g)];
            current[size_t(g)] = candidate(group, n);
            following[size_t(g)] = candidate(group, n + 1);
            previous[size_t(g)] = group.previous;
            Candidate& c = current[size_t(g)];
            if (c.q == 1) {
                int n6 = modulo(n, 64);
                for (const GhostEntry& ghost : group.ghosts) {
                    int d = difference64(ghost.bin6, n6);
                    if (ghost.valid && d != 0 && std::abs(d) <= kGhostDistance && covers(ghost.hits, c.hits)) {
                        c.ghost = true;
                        ++output_.engines[size_t(g)].ghost;
                        break;
                    }
                }
            }
            group.previous = c;
        }

        // Vote
        int winner = -1;
        for (int g = 0; g < kGroups; ++g) {
            const Candidate& c = current[size_t(g)];
            int rank = c.rank();
            if (rank == 0 || c.ghost)
                continue;
            int reason = 0;
            if (previous[size_t(g)].rank() >= rank)
                reason = 1;
            else if (following[size_t(g)].rank() > rank)
                reason = 2;
            for (int h : {g - 1, g + 1}) {
                if (reason || h < 0 || h >= kGroups)
                    continue;
                const Candidate* other[3] = {&previous[size_t(h)], &current[size_t(h)], &following[size_t(h)]};
                for (int m = 0; m < 3 && !reason; ++m) {
                    const Candidate& o = *other[m];
                    bool shared = h > g ? shares(c.hits, o.hits) : shares(o.hits, c.hits);
                    if (!shared || o.rank() == 0)
                        continue;
                    if (o.rank() > rank || (o.rank() == rank && (m < 1 || (m == 1 && (h < g || o.ghost)))))
                        reason = 3 + m;
                }
            }
            if (config_.trace) {
                TraceRecord record;
                record.kind = TraceRecord::kVote;
                record.group = g;
                record.cycle = 2 * (count + sync_);
                record.crossing = n + sync_;
                record.value = uint32_t(rank);
                record.jobs = reason;
                record.entry = previous[size_t(g)].rank();
                record.combo = following[size_t(g)].rank();
                output_.trace.push_back(record);
            }
            if (reason) {
                ++output_.vote.duplicates;
                continue;
            }
            if (winner < 0 || rank > current[size_t(winner)].rank())
                winner = g;
        }
        if (config_.trace)
            for (int g = 0; g < kGroups; ++g) {
                const Candidate& c = current[size_t(g)];
                if (c.rank() == 0)
                    continue;
                TraceRecord record;
                record.kind = TraceRecord::kReadout;
                record.group = g;
                record.cycle = 2 * (count + sync_);
                record.crossing = n + sync_;
                record.value = c.hits;
                record.jobs = c.rank();
                record.slot = c.ghost ? 1 : 0;
                record.entry = c.angle;
                output_.trace.push_back(record);
            }

        // Primitive word for crossing n
        if (n < 0)
            return;
        Primitive primitive;
        primitive.crossing = n + sync_;
        primitive.sync_flag = flagged(n);
        if (winner >= 0 && !primitive.sync_flag) {
            const Candidate& c = current[size_t(winner)];
            primitive.quality = c.q;
            primitive.group = winner;
            primitive.angle = c.angle;
            primitive.count = c.count;
        }
        primitive.link_flag = link_flag(n, primitive.quality ? group_links_[primitive.group] : 7);
        primitive.word = pack(primitive, n);
        if (primitive.quality)
            ++output_.vote.primitives;
        words_[n] = primitive.word;
        if (n + sync_ + kOutputDelay < length_)
            output_.primitives.push_back(primitive);
    }

    bool flagged(int64_t n) const
    {
        if (n < 0)
            return true;
        for (int64_t start : resync_starts_)
            if (n >= start - kResyncBefore && n < start + kResyncAfter)
                return true;
        return false;
    }

    // Frames before the count started are never flagged
    bool link_flag(int64_t n, int links) const
    {
        for (int link = 0; link < kLinks; ++link) {
            if (!((links >> link) & 1))
                continue;
            for (int64_t frame = std::max<int64_t>(n, 0); frame <= n + kLinkFlagSpan; ++frame)
                if (frame < int64_t(status_[link].size()) && status_[link][size_t(frame)] != kGood)
                    return true;
        }
        return false;
    }

    static uint32_t pack(const Primitive& p, int64_t n)
    {
        return (uint32_t(p.quality & 3) << 22) | (uint32_t(p.group & 31) << 17) |
               (uint32_t(p.angle & 31) << 12) | (uint32_t(p.count & 15) << 8) |
               (p.link_flag ? 0x10u : 0u) | (p.sync_flag ? 0x8u : 0u) | uint32_t(modulo(n, 8));
    }

    // ------------------------------------------------------------------------
    // Output frame of period C, crossing C - 40
    // ------------------------------------------------------------------------

    void emit(int64_t count, int64_t index)
    {
        int64_t n = count - kOutputDelay;
        uint32_t word;
        auto found = words_.find(n);
        if (found != words_.end()) {
            word = found->second;
            words_.erase(found);
        } else {
            Primitive primitive;
            primitive.sync_flag = true;
            primitive.link_flag = link_flag(n, 7);
            word = pack(primitive, n);
        }
        OutputFrame& frame = output_.frames[size_t(index)];
        int position = modulo(count, kOrbitLength);
        frame.word = word;
        frame.valid = (word >> 22) != 0;
        frame.orbit = position == 0;
        frame.lanes = encode_lanes(frame.valid, frame.orbit, word, position);
        ring_[modulo(n, kBufferSlots)] = word;
    }

    // ------------------------------------------------------------------------
    // Timing word actions
    // ------------------------------------------------------------------------

    void timing_word(int64_t count, int64_t index)
    {
        uint8_t word = timing_[size_t(index)];
        if (!parity_ok(word)) {
            ++output_.timing.parity_errors;
            return;
        }
        if ((word & 8) && modulo(count, kOrbitLength) != 0)
            ++output_.timing.misplaced_orbits;
        if (word & 2) {
            ++output_.timing.resyncs;
            if (!pending_resync_) {
                pending_resync_ = true;
                resync_at_ = ceil_orbit(count + kResyncDecode);
                resync_starts_.push_back(resync_at_);
            }
        }
        if (word & 4) {
            ++output_.timing.accepts;
            build_event(count, index);
        }
    }

    void build_event(int64_t accept, int64_t index)
    {
        int latency = int(setting(kAcceptLatencyRegister, index, uint32_t(config_.accept_latency)));
        int window = std::clamp(int(setting(kWindowRegister, index, uint32_t(config_.window))), 1, 32);
        int64_t c = accept - latency;
        BuiltEvent built;
        built.window = window;
        Event& event = built.event;
        event.accept = index;
        event.crossing = c + sync_;
        event.number = uint32_t(events_ & 0xfffffff);

        std::vector<uint32_t> hits;
        uint32_t flags = 0;
        for (int link = 0; link < kLinks; ++link) {
            for (int64_t frame = c; frame <= c + window + kFrontEndAllowance; ++frame) {
                bool corrected = false;
                bool uncorrected = false;
                uint32_t data = secded_decode(buffer_[link][size_t(modulo(frame, kBufferSlots))],
                                              corrected, uncorrected);
                if (corrected) {
                    flags |= 1;
                    ++built.corrected;
                }
                if (uncorrected) {
                    flags |= 2;
                    ++built.uncorrected;
                    continue;
                }
                int f = modulo(frame, kOrbitLength);
                if (int(data & 63) != (f & 63))
                    continue;
                if ((data >> 30) & 1)
                    flags |= 8u << link;
                if (!((data >> 31) & 1))
                    continue;
                uint32_t hit = (data >> 6) & 0xffffff;
                int delta = modulo(f - int((hit >> 6) & 0xfff), kOrbitLength);
                int64_t crossing = frame - delta;
                if (delta <= kFrontEndAllowance && crossing >= c && crossing < c + window)
                    hits.push_back((uint32_t(link) << 30) | hit);
            }
        }

        std::vector<uint32_t> primitives;
        for (int64_t n = c; n < c + window; ++n) {
            uint32_t word = ring_[modulo(n, kBufferSlots)];
            if (n >= 0 && (word >> 22) != 0)
                primitives.push_back((uint32_t(n - c) << 24) | word);
        }

        event.words.push_back(0xA0000000u | uint32_t(events_ & 0xfffffff));
        event.words.push_back((uint32_t(floor_div(c, kOrbitLength) & 0xfffff) << 12) |
                              uint32_t(modulo(c, kOrbitLength)));
        event.words.push_back((uint32_t(window & 255) << 24) | (uint32_t(hits.size() & 255) << 16) |
                              (uint32_t(primitives.size() & 255) << 8) | flags);
        event.words.insert(event.words.end(), hits.begin(), hits.end());
        event.words.insert(event.words.end(), primitives.begin(), primitives.end());
        event.words.push_back(0xF0000000u | uint32_t(event.words.size() + 1));
        built_.push_back(std::move(built));
        ++events_;
    }

    // ------------------------------------------------------------------------
    // Trace
    // ------------------------------------------------------------------------

    void trace_hit(TraceRecord::Kind kind, int g, int64_t cycle_number, const GroupHit& hit, int slot, int jobs)
    {
        if (!config_.trace)
            return;
        TraceRecord record;
        record.kind = kind;
        record.group = g;
        record.cycle = cycle_number + 2 * sync_;
        record.crossing = hit.crossing + sync_;
        record.layer = hit.layer;
        record.j = hit.j;
        record.slot = slot;
        record.fine = hit.fine;
        record.jobs = jobs;
        output_.trace.push_back(record);
    }

    const std::array<std::vector<Frame>, kLinks>& frames_;
    const std::vector<uint8_t>& timing_;
    const DesignConfig& config_;
    const EngineTables& tables_;
    int64_t length_ = 0;
    int64_t sync_ = -1;
    Output output_;

    std::vector<RxFrame> rx_[kLinks];
    std::deque<RxFrame>  fifo_[kLinks];
    int64_t              fifo_next_[kLinks] = {0, 0, 0};
    std::vector<uint8_t> status_[kLinks];
    std::vector<uint64_t> buffer_[kLinks];
    std::map<std::pair<int, int64_t>, uint64_t> memory_errors_;
    std::map<int64_t, std::vector<ReleaseHit>> waiting_[kLinks];
    std::deque<ReleaseHit> release_fifo_[kLinks];
    std::vector<ReleaseHit> router_;
    std::vector<ReleaseHit> transport_;
    int64_t release_floor_ = 0;
    std::array<Group, kGroups> groups_;
    int group_links_[kGroups] = {};

    bool pending_resync_ = false;
    int64_t resync_at_ = 0;
    std::vector<int64_t> resync_starts_;
    std::map<int64_t, uint32_t> words_;
    uint32_t ring_[kBufferSlots] = {};
    int64_t events_ = 0;
    std::vector<BuiltEvent> built_;

    std::vector<std::pair<int64_t, int>> gate_changes_;
    std::vector<std::pair<int64_t, uint64_t>> injections_;
    size_t next_injection_ = 0;
    std::map<uint16_t, std::vector<std::pair<int64_t, uint32_t>>> writes_;
};

}  // namespace

Output run_design(const std::array<std::vector<Frame>, kLinks>& frames, const std::vector<uint8_t>& timing,
                  const DesignConfig& config)
{
    Design design(frames, timing, config);
    return design.run();
}

}  // namespace dtbx
