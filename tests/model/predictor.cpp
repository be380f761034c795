// ============================================================================
// predictor.cpp  Engine, vote and flag rules recomputed from the text
// ============================================================================

#include "predictor.h"

#include <algorithm>
#include <cstdlib>
#include <deque>
#include <map>

namespace reference {

namespace {

constexpr int kQueueDepth    = 8;
constexpr int kReleaseDepth  = 8;
constexpr int kSolutionDepth = 8;
constexpr int kLaneCycles    = 5;       // issue cycle to solution queue
constexpr int kDeadline      = 8;       // last job start, cycles after 2(t + 12)
constexpr int kGhostAge      = 53;
constexpr int kResyncDecode  = 3;
constexpr int kGhostWindow   = 16;
constexpr int kGhostEntries  = 4;
constexpr int kStoreAge      = 30;      // slots of crossing C - 30 age out at phase 0
constexpr int kBinClear      = 10;
constexpr int kResyncBefore  = 36;
constexpr int kResyncAfter   = 16;

int difference6(int64_t a, int64_t b)
{
    int d = int(modulo(a - b, 64));
    return d >= 32 ? d - 64 : d;
}

// Hit identity {present, j, parity} per layer
struct Identity {
    std::array<int, 4> j {{-1, -1, -1, -1}};
    std::array<int, 4> parity {{0, 0, 0, 0}};
};

struct GroupHit {
    int     layer = 0;
    int     j = 0;
    int     fine = 0;
    int64_t crossing = 0;
};

struct Slot {
    bool    valid = false;
    int     cross6 = 0;
    int     fine = 0;
    int     parity = 0;
};

struct Job {
    int entry = 0;
    int64_t crossing = 0;      // of the hit that formed it
    std::array<int64_t, 4> time {{0, 0, 0, 0}};
    Identity hits;
};

struct Solution {
    bool four = false;
    int64_t bin = 0;
    int angle = 0;
    Identity hits;
};

// Kept solution on its way through the lane
struct Pending {
    int64_t cycle = 0;         // enters the solution queue
    Solution solution;
};

struct Bin {
    bool valid = false;
    int  tag = 0;
    int  q = 0;
    int  count = 0;
    int  angle = 0;
    Identity hits;
};

struct Ghost {
    bool valid = false;
    int64_t bin = 0;           // kept whole, compared modulo 64
    Identity hits;
};

struct Candidate {
    int q = 0;
    int count = 0;
    int angle = 0;
    bool ghost = false;
    Identity hits;
    int rank() const { return q * 16 + count; }
};

struct Engine {
    Slot store[4][4];
    std::deque<GroupHit> queue;
    bool busy = false;
    GroupHit current;
    std::vector<Job> jobs;
    size_t next_job = 0;
    Job job;                   // job in issue
    int left = 0;              // its lateralities not yet issued
    Issue record;
    std::array<Lane, 4> lanes;
    std::deque<Pending> pending;
    std::deque<Solution> solutions;
    Bin bins[32];
    std::deque<Ghost> ghosts;
    Candidate previous;

    // The vote keeps its own copy of the last crossing, so it survives
    void clear()
    {
        Candidate kept = previous;
        *this = Engine();
        previous = kept;
    }
};

bool covers(const Identity& ghost, const Identity& candidate)
{
    for (int layer = 0; layer < 4; ++layer) {
        if (candidate.j[size_t(layer)] < 0)
            continue;
        if (ghost.j[size_t(layer)] != candidate.j[size_t(layer)] ||
            ghost.parity[size_t(layer)] != candidate.parity[size_t(layer)])
            return false;
    }
    return true;
}

// Candidate of group g against one of group g + 1
bool shares(const Identity& lower, const Identity& upper)
{
    for (int layer = 0; layer < 4; ++layer) {
        int a = lower.j[size_t(layer)];
        int b = upper.j[size_t(layer)];
        if (a >= 2 && b >= 0 && a == b + 2 && lower.parity[size_t(layer)] == upper.parity[size_t(layer)])
            return true;
    }
    return false;
}

class Predictor {
public:
    explicit Predictor(const Input& input) : input_(input)
    {
        result_.primitives.resize(size_t(std::max<int64_t>(input.crossings, 0)));
        for (int64_t k : input.resyncs)
            starts_.push_back(floor_div(k + kResyncDecode + kOrbit - 1, kOrbit) * kOrbit);
        for (const LinkHit& hit : input.hits) {
            if (status(hit.link, hit.frame) != kGood)
                continue;
            if (hit.frame - hit.crossing > kAllowance || hit.frame < hit.crossing)
                continue;
            int channel = hit.layer * 16 + hit.cell % 16;
            if (!((input.wire_enable[size_t(hit.link)] >> channel) & 1))
                continue;
            waiting_[hit.crossing].push_back(hit);
        }
        for (auto& entry : waiting_)
            std::stable_sort(entry.second.begin(), entry.second.end(), [](const LinkHit& a, const LinkHit& b) {
                return a.link != b.link ? a.link < b.link : a.frame < b.frame;
            });
    }

    Result run()
    {
        for (int64_t count = 0; count < input_.crossings; ++count)
            crossing(count);
        return result_;
    }

private:
    uint8_t status(int link, int64_t frame) const
    {
        const auto& list = input_.status[size_t(link)];
        if (frame < 0 || frame >= int64_t(list.size()))
            return kMissing;
        return list[size_t(frame)];
    }

    void crossing(int64_t count)
    {
        // Phase 0: readout and vote, then housekeeping
        readout(count);
        for (int64_t start : starts_)
            if (start == count) {
                for (Engine& engine : engines_)
                    engine.clear();
                for (auto& fifo : fifo_)
                    fifo.clear();
                router_.clear();
                transport_.clear();
                floor_ = count;
            }
        int aged = int(modulo(count - kStoreAge, 64));
        int expired = int(modulo(count - kGhostAge, 64));
        for (Engine& engine : engines_) {
            for (auto& layer : engine.store)
                for (Slot& slot : layer)
                    if (slot.valid && slot.cross6 == aged)
                        slot.valid = false;
            engine.bins[modulo(count - kBinClear, 32)].valid = false;

            // An aged entry keeps its place in the list until pushed out
            if (input_.ghost_age)
                for (Ghost& ghost : engine.ghosts)
                    if (ghost.valid && modulo(ghost.bin, 64) == expired)
                        ghost.valid = false;
        }

        // In phase 1 of C, crossing C - A leaves from its last frame, then
        // crossing C + 1 - A from its first four
        cycle(2 * count);
        release(count - kRelease, true);
        release(count + 1 - kRelease, false);
        cycle(2 * count + 1);
    }

    void release(int64_t t, bool last_frame)
    {
        auto found = waiting_.find(t);
        if (found == waiting_.end() || t < floor_)
            return;
        for (const LinkHit& hit : found->second)
            if ((hit.frame == t + kAllowance) == last_frame &&
                fifo_[size_t(hit.link)].size() < size_t(kReleaseDepth))
                fifo_[size_t(hit.link)].push_back(hit);
    }

    void cycle(int64_t number)
    {
        // A pop reaches the queues two cycles later, through the router
        // and the transport stage
        std::vector<LinkHit> arriving;
        arriving.swap(transport_);
        transport_.swap(router_);
        for (int g = 0; g < kGroups; ++g) {
            Engine& engine = engines_[size_t(g)];

            // A hit finds the queue full when it was full at the start of the
            // cycle, so a pop in the same cycle does not make room for it.
            size_t held = engine.queue.size();
            sequence(g, engine, number);
            for (const LinkHit& hit : arriving) {
                int low = (hit.cell + 1) / 2 - 1;
                if (g != low && g != low + 1)
                    continue;
                GroupHit entry;
                entry.layer = hit.layer;
                entry.j = hit.cell - (2 * g - 1);
                entry.fine = hit.fine;
                entry.crossing = hit.crossing;
                if (held >= size_t(kQueueDepth)) {
                    ++result_.engines[size_t(g)].overflow;
                } else {
                    engine.queue.push_back(entry);
                    ++held;
                }
            }
        }
        for (auto& fifo : fifo_) {
            if (fifo.empty())
                continue;
            router_.push_back(fifo.front());
            fifo.pop_front();
        }
    }

    void sequence(int g, Engine& engine, int64_t number)
    {
        // Head of the solution queue first, then the solution issued five cycles ago
        if (!engine.solutions.empty()) {
            const Solution& head = engine.solutions.front();
            Application record{g, number, head.bin, false, 0};
            if (number > 2 * (head.bin + kReadout) - 1) {
                record.late = true;
                ++result_.engines[size_t(g)].late;
            } else {
                record.rank = apply(engine, head);
            }
            result_.applications.push_back(record);
            engine.solutions.pop_front();
        }
        while (!engine.pending.empty() && engine.pending.front().cycle <= number) {
            if (engine.solutions.size() >= size_t(kSolutionDepth))
                ++result_.engines[size_t(g)].queue_full;
            else
                engine.solutions.push_back(engine.pending.front().solution);
            engine.pending.pop_front();
        }

        // Issue cycles the current hit has left, one per laterality
        size_t remaining = 0;
        if (engine.busy) {
            remaining = size_t(engine.left);
            for (size_t index = engine.next_job; index < engine.jobs.size(); ++index)
                remaining += size_t(entries()[size_t(engine.jobs[index].entry)].lateralities);
        }
        if (engine.left > 0) {
            issue(g, engine, number);
        } else if (remaining > 0) {
            int64_t deadline = 2 * (engine.current.crossing + kRelease) + kDeadline;
            if (number <= deadline) {
                begin_job(g, engine, number);
                issue(g, engine, number);
            } else {
                ++result_.engines[size_t(g)].cut;
                engine.next_job = engine.jobs.size();
            }
        }

        if (remaining <= 1 && !engine.queue.empty()) {
            GroupHit hit = engine.queue.front();
            engine.queue.pop_front();
            Slot& target = engine.store[hit.layer][hit.j];
            if (target.valid)
                ++result_.engines[size_t(g)].displaced;
            target.valid = true;
            target.cross6 = int(modulo(hit.crossing, 64));
            target.fine = hit.fine;
            target.parity ^= 1;
            engine.current = hit;
            engine.busy = true;
            form(engine, hit, target.parity);
            result_.pops.push_back(Pop{g, number, hit.layer, hit.j, target.parity, hit.crossing, hit.fine,
                                       int(engine.jobs.size())});
        } else if (remaining <= 1) {
            engine.busy = false;
        }
    }

    // One job per shape entry whose partner cells all hold a valid slot
    void form(Engine& engine, const GroupHit& hit, int parity)
    {
        engine.jobs.clear();
        engine.next_job = 0;
        const std::vector<Entry>& list = entries();
        for (size_t index = 0; index < list.size(); ++index) {
            const Entry& entry = list[index];
            if (!((entry.present >> hit.layer) & 1))
                continue;
            int base = hit.j - entry.offset[size_t(hit.layer)];
            std::vector<int> layers;
            bool fits = true;
            for (int layer = 0; layer < 4; ++layer) {
                if (layer == hit.layer || !((entry.present >> layer) & 1))
                    continue;
                int j = base + entry.offset[size_t(layer)];
                fits = fits && j >= 0 && j <= 3;
                layers.push_back(layer);
            }
            if (!fits)
                continue;

            Job job;
            job.entry = int(index);
            job.crossing = hit.crossing;
            job.time[size_t(hit.layer)] = hit.fine;
            job.hits.j[size_t(hit.layer)] = hit.j;
            job.hits.parity[size_t(hit.layer)] = parity;
            bool usable = true;
            for (int layer : layers) {
                int j = base + entry.offset[size_t(layer)];
                const Slot& partner = engine.store[layer][j];
                if (!partner.valid) {
                    usable = false;
                    break;
                }
                job.time[size_t(layer)] = 8 * difference6(partner.cross6, hit.crossing) + partner.fine;
                job.hits.j[size_t(layer)] = j;
                job.hits.parity[size_t(layer)] = partner.parity;
            }
            if (usable)
                engine.jobs.push_back(job);
        }
    }

    void begin_job(int g, Engine& engine, int64_t number)
    {
        engine.job = engine.jobs[engine.next_job++];
        engine.left = entries()[size_t(engine.job.entry)].lateralities;
        engine.record = Issue{g, number, engine.job.crossing, engine.job.entry};
        engine.record.start = number;
        engine.record.j = engine.job.hits.j;
        engine.record.parity = engine.job.hits.parity;
        engine.lanes = {};
    }

    // Next laterality of the job in issue. A three-layer solution goes on
    // at once, a four-layer job sends its straightest after its last one.
    void issue(int g, Engine& engine, int64_t number)
    {
        const Job& job = engine.job;
        const Entry& entry = entries()[size_t(job.entry)];
        int laterality = entry.lateralities - engine.left;
        Lane& result = engine.lanes[size_t(laterality)];
        result = evaluate(entry, laterality, job.time);
        Issue& record = engine.record;
        record.status[size_t(laterality)] = result.status;
        record.bin[size_t(laterality)] = job.crossing + result.offset;
        if (result.status == kWindow)
            ++result_.engines[size_t(g)].out_of_window;
        if (!entry.four && result.status == kKept) {
            record.solution[size_t(laterality)] = true;
            send(engine, number, record.bin[size_t(laterality)], result.angle);
        }
        if (--engine.left > 0)
            return;

        // A laterality whose bin is read before its application does not compete
        if (entry.four) {
            std::array<bool, 4> open {{false, false, false, false}};
            for (int k = 0; k < entry.lateralities; ++k)
                open[size_t(k)] = number + kLaneCycles + 1 <= 2 * (record.bin[size_t(k)] + kReadout) - 1;
            record.solution = solutions(entry, engine.lanes, open);
            for (int k = 0; k < entry.lateralities; ++k)
                if (record.solution[size_t(k)])
                    send(engine, number, record.bin[size_t(k)], engine.lanes[size_t(k)].angle);
        }
        record.cycle = number;
        result_.issues.push_back(record);
    }

    void send(Engine& engine, int64_t number, int64_t bin, int angle)
    {
        const Entry& entry = entries()[size_t(engine.job.entry)];
        engine.pending.push_back(Pending{number + kLaneCycles, Solution{entry.four, bin, angle, engine.job.hits}});
    }

    // One solution to its bin, returns the bin's rank after it
    int apply(Engine& engine, const Solution& solution)
    {
        int quality = solution.four ? 2 : 1;
        Bin& slot = engine.bins[modulo(solution.bin, 32)];
        int tag = int(modulo(solution.bin, 64));
        if (!slot.valid || slot.tag != tag) {
            slot = Bin();
            slot.valid = true;
            slot.tag = tag;
        }
        if (quality > slot.q) {
            slot.q = quality;
            slot.count = 1;
            slot.angle = solution.angle;
            slot.hits = solution.hits;
            if (quality == 2) {
                Ghost ghost;
                ghost.valid = true;
                ghost.bin = solution.bin;
                ghost.hits = solution.hits;
                engine.ghosts.push_back(ghost);
                if (engine.ghosts.size() > size_t(kGhostEntries))
                    engine.ghosts.pop_front();
            }
        } else if (quality == slot.q) {
            slot.count = std::min(slot.count + 1, 15);
        }
        return slot.q * 16 + slot.count;
    }

    Candidate candidate(const Engine& engine, int64_t bin) const
    {
        Candidate result;
        const Bin& slot = engine.bins[modulo(bin, 32)];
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
        int64_t n = count - kReadout;
        std::array<Candidate, kGroups> previous, current, following;
        for (int g = 0; g < kGroups; ++g) {
            Engine& engine = engines_[size_t(g)];
            previous[size_t(g)] = engine.previous;
            current[size_t(g)] = candidate(engine, n);
            following[size_t(g)] = candidate(engine, n + 1);
            Candidate& c = current[size_t(g)];
            if (c.q == 1)
                for (const Ghost& ghost : engine.ghosts) {
                    int64_t d = difference6(ghost.bin, n);
                    if (ghost.valid && d != 0 && std::llabs(d) <= kGhostWindow && covers(ghost.hits, c.hits)) {
                        c.ghost = true;
                        ++result_.engines[size_t(g)].ghost;
                        break;
                    }
                }
            engine.previous = c;
        }

        int winner = -1;
        for (int g = 0; g < kGroups; ++g) {
            const Candidate& c = current[size_t(g)];
            int rank = c.rank();
            if (rank > 0 && c.ghost)
                result_.candidates.push_back(CandidateRecord{n, g, rank, true, false});
            if (rank == 0 || c.ghost)
                continue;
            bool dropped = previous[size_t(g)].rank() >= rank || following[size_t(g)].rank() > rank;
            for (int h : {g - 1, g + 1}) {
                if (dropped || h < 0 || h >= kGroups)
                    continue;
                const Candidate* other[3] = {&previous[size_t(h)], &current[size_t(h)], &following[size_t(h)]};
                for (int m = 0; m < 3 && !dropped; ++m) {
                    const Candidate& o = *other[m];
                    if (o.rank() == 0)
                        continue;
                    bool shared = h > g ? shares(c.hits, o.hits) : shares(o.hits, c.hits);
                    if (!shared)
                        continue;
                    if (o.rank() > rank || (o.rank() == rank && (m == 0 || (m == 1 && (h < g || o.ghost)))))
                        dropped = true;
                }
            }
            result_.candidates.push_back(CandidateRecord{n, g, rank, false, dropped});
            if (dropped) {
                ++result_.duplicates;
                continue;
            }
            if (winner < 0 || rank > current[size_t(winner)].rank())
                winner = g;
        }

        if (n < 0 || n >= int64_t(result_.primitives.size()))
            return;
        Primitive primitive;
        for (int64_t start : starts_)
            if (n >= start - kResyncBefore && n <= start + kResyncAfter)
                primitive.sync_flag = true;
        if (winner >= 0 && !primitive.sync_flag) {
            const Candidate& c = current[size_t(winner)];
            primitive.quality = c.q;
            primitive.group = winner;
            primitive.angle = c.angle;
            primitive.count = c.count;
        }
        int links = primitive.quality ? group_links(primitive.group) : 7;
        for (int link = 0; link < kLinks; ++link) {
            if (!((links >> link) & 1))
                continue;
            for (int64_t frame = n; frame <= n + kFlagSpan; ++frame)
                if (status(link, frame) != kGood)
                    primitive.link_flag = true;
        }
        primitive.word = pack(primitive, n);
        result_.primitives[size_t(n)] = primitive;
    }

    const Input& input_;
    Result result_;
    std::vector<int64_t> starts_;
    std::map<int64_t, std::vector<LinkHit>> waiting_;
    std::array<std::deque<LinkHit>, kLinks> fifo_;
    std::vector<LinkHit> router_;
    std::vector<LinkHit> transport_;
    std::array<Engine, kGroups> engines_;
    int64_t floor_ = 0;        // crossings before the marker are never processed
};

}  // namespace

int group_links(int group)
{
    int links = 0;
    for (int j = 0; j < 4; ++j) {
        int cell = 2 * group - 1 + j;
        if (cell >= 0 && cell < kCells)
            links |= 1 << (cell / 16);
    }
    return links;
}

uint32_t pack(const Primitive& p, int64_t crossing)
{
    return (uint32_t(p.quality & 3) << 22) | (uint32_t(p.group & 31) << 17) | (uint32_t(p.angle & 31) << 12) |
           (uint32_t(p.count & 15) << 8) | (uint32_t(p.link_flag) << 4) | (uint32_t(p.sync_flag) << 3) |
           uint32_t(modulo(crossing, 8));
}

Result predict(const Input& input)
{
    Predictor predictor(input);
    return predictor.run();
}

}  // namespace reference
