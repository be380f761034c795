// ============================================================================
// readout.cpp  Accept queue, derandomizer, drain and spy capture
// ============================================================================

#include <algorithm>
#include <deque>
#include <stdexcept>

#include "readout.h"

namespace dtbx {

namespace {

constexpr int     kAcceptQueue     = 4;
constexpr int     kDerandomizer    = 2048;
constexpr int     kShortWords      = 4;
constexpr int     kAcceptDecode    = 3;      // crossings from the accept word to the builder
constexpr int     kRoomLag         = 7;      // cycles from the take to the room the builder compares
constexpr int     kFrameOverhead   = 8 + 4 + 12;   // preamble, delimiter, CRC, gap
constexpr int     kSpyFrames       = 1024;
constexpr int     kSpyCountSettle  = 4;

// Line rate: one byte per 8 ns, counted in 12.5 ns engine cycles
int64_t frame_cycles(size_t event_words)
{
    int64_t bytes = kFrameOverhead + std::max<int64_t>(kMinimumFrame, 14 + 4 * int64_t(1 + event_words));
    return (bytes * 16 + 24) / 25;
}

std::vector<uint32_t> short_words(const Event& event, int window)
{
    return {event.words[0], event.words[1], (uint32_t(window & 255) << 24) | 0x04u, 0xF0000000u | kShortWords};
}

struct Waiting {
    size_t record = 0;
    bool   truncated = false;
};

}  // namespace

int builder_cycles(const DesignConfig& config, int window)
{
    return config.builder_cycles >= 0 ? config.builder_cycles : 3 * (window + 5) + window + 8;
}

int largest_event(int window)
{
    return 3 + 3 * (window + 5) + window + 1;
}

// ----------------------------------------------------------------------------
// Accept queue and derandomizer, one engine cycle per step
// ----------------------------------------------------------------------------

void derandomize(std::vector<BuiltEvent>& built, const DesignConfig& config, Output& output)
{
    if (built.empty())
        return;
    std::vector<ResetSpan> resets = config.eth_resets;
    std::sort(resets.begin(), resets.end(), [](const ResetSpan& a, const ResetSpan& b) { return a.first < b.first; });
    auto in_reset = [&resets](int64_t cycle) {
        for (const ResetSpan& span : resets)
            if (cycle >= span.first && cycle < span.end)
                return true;
        return false;
    };

    // Builder, queue and derandomizer state
    std::vector<Event> events;
    std::deque<Waiting> waiting;
    std::deque<size_t> fifo;          // events in write order, not yet left or lost
    std::vector<bool> lost;
    int64_t occupancy = 0;
    int full_waiting = 0;
    int64_t builder_done = -1;
    size_t building = 0;
    bool builder_busy = false;
    int64_t reserved_extra = 0;       // largest size less the actual size of the event being built
    size_t next_arrival = 0;
    size_t next_read = 0;             // kSchedule: next word read of the schedule
    size_t head_read = 0;             // kSchedule: words of the head event read
    int64_t mac_end = -1;
    bool mac_busy = false;
    int sequence = 0;
    ReadoutCounters& counters = output.readout;

    auto arrival = [&built](size_t k) { return 2 * (built[k].event.accept + kAcceptDecode); };
    auto lose = [&](size_t index) {
        if (!lost[index]) {
            lost[index] = true;
            events[index].left = -1;
            events[index].sequence = -1;
        }
    };

    int64_t cycle = arrival(0);
    for (;;) {
        // Reset edges
        for (const ResetSpan& span : resets) {
            if (cycle == span.first) {
                for (size_t index : fifo)
                    lose(index);
                fifo.clear();
                occupancy = 0;
                head_read = 0;
                while (next_read < config.drain_cycles.size() && config.drain_cycles[next_read] < span.end)
                    ++next_read;
                reserved_extra = 0;
                mac_busy = false;
                if (builder_busy)
                    lose(building);
            }
            if (cycle == span.end)
                sequence = 0;
        }
        bool resetting = in_reset(cycle);

        // Builder finishes, the event is complete in the derandomizer
        if (builder_busy && cycle >= builder_done) {
            builder_busy = false;
            occupancy -= reserved_extra;
            reserved_extra = 0;
        }

        // Drain. A scheduled read frees its word at once, and the event
        // leaves with its last word once the builder has written it.
        if (!resetting && config.drain == DrainMode::kSchedule) {
            while (!fifo.empty()) {
                size_t head = fifo.front();
                Event& event = events[head];
                bool complete = !(builder_busy && building == head);
                if (head_read < event.words.size()) {
                    if (next_read >= config.drain_cycles.size() || config.drain_cycles[next_read] > cycle)
                        break;
                    ++next_read;
                    ++head_read;
                    --occupancy;
                }
                if (head_read < event.words.size() || !complete)
                    break;
                event.left = cycle;
                event.sequence = sequence;
                sequence = (sequence + 1) & 0xffff;
                head_read = 0;
                fifo.pop_front();
            }
        } else if (!resetting) {
            while (!fifo.empty()) {
                size_t head = fifo.front();
                Event& event = events[head];
                bool complete = !(builder_busy && building == head);
                int64_t leave = -1;
                if (config.drain == DrainMode::kImmediate && complete) {
                    leave = cycle;
                } else if (config.drain == DrainMode::kLineRate && complete) {
                    if (!mac_busy) {
                        mac_busy = true;
                        mac_end = cycle + frame_cycles(event.words.size());
                    }
                    if (cycle >= mac_end) {
                        mac_busy = false;
                        leave = cycle;
                    }
                }
                if (leave < 0)
                    break;
                event.left = leave;
                event.sequence = sequence;
                sequence = (sequence + 1) & 0xffff;
                occupancy -= int64_t(event.words.size());
                fifo.pop_front();
            }
        }

        // Accepts decoded in this cycle
        while (next_arrival < built.size() && arrival(next_arrival) <= cycle) {
            size_t k = next_arrival++;
            int64_t free = kDerandomizer - occupancy - kShortWords * int64_t(waiting.size());
            if (free < kShortWords) {
                ++counters.overflows;
                output.dropped_accepts.push_back(built[k].event.accept);
                continue;
            }
            bool truncated = full_waiting >= kAcceptQueue;
            if (truncated)
                ++counters.overflows;
            else
                ++full_waiting;
            waiting.push_back(Waiting{k, truncated});
        }

        // Builder takes the next accept
        if (!builder_busy && !waiting.empty()) {
            Waiting next = waiting.front();
            waiting.pop_front();
            BuiltEvent& record = built[next.record];
            Event event = record.event;
            if (!next.truncated)
                --full_waiting;
            int64_t free = kDerandomizer - occupancy - kShortWords * int64_t(waiting.size());

            // Reads that reach the room before the builder compares it
            if (config.drain == DrainMode::kSchedule && !resetting) {
                int64_t unread = 0;
                for (size_t index : fifo)
                    unread += int64_t(events[index].words.size());
                unread -= int64_t(head_read);
                for (size_t read = next_read; read < config.drain_cycles.size() && unread > 0 &&
                                              config.drain_cycles[read] <= cycle + kRoomLag; ++read, --unread)
                    ++free;
            }
            bool truncated = next.truncated || free < largest_event(record.window);
            if (truncated && !next.truncated)
                ++counters.overflows;
            int64_t duration = kShortWords;
            if (truncated) {
                event.words = short_words(event, record.window);
                event.truncated = true;
                occupancy += kShortWords;
            } else {
                counters.ecc_corrected += record.corrected;
                counters.ecc_uncorrected += record.uncorrected;
                duration = builder_cycles(config, record.window);
                occupancy += largest_event(record.window);
                reserved_extra = largest_event(record.window) - int64_t(event.words.size());
            }
            ++counters.events_built;
            event.taken = cycle;
            event.written = cycle + duration - 1;
            building = events.size();
            builder_busy = true;
            builder_done = cycle + duration;
            events.push_back(event);
            lost.push_back(false);

            // Words written into a derandomizer in reset are lost
            if (resetting) {
                lose(building);
                occupancy -= truncated ? kShortWords : largest_event(record.window);
                reserved_extra = 0;
            } else {
                fifo.push_back(building);
            }
        }

        // End when nothing can change any more
        bool drainable = !fifo.empty() &&
                         (config.drain != DrainMode::kSchedule || next_read < config.drain_cycles.size() ||
                          head_read == events[fifo.front()].words.size());
        bool reset_ahead = false;
        for (const ResetSpan& span : resets)
            reset_ahead = reset_ahead || span.end > cycle;
        if (next_arrival >= built.size() && waiting.empty() && !builder_busy && !drainable &&
            !(reset_ahead && !fifo.empty()))
            break;
        ++cycle;
    }
    for (size_t index = 0; index < events.size(); ++index)
        if (lost[index]) {
            events[index].left = -1;
            events[index].sequence = -1;
        }
    output.events = std::move(events);
}

// ----------------------------------------------------------------------------
// Spy
// ----------------------------------------------------------------------------

SpyCapture spy_capture(const std::array<std::vector<Frame>, kLinks>& frames, const Output& output, int source,
                       uint32_t start, int64_t armed)
{
    if (source < 0 || source > kLinks)
        throw std::invalid_argument("spy source must be 0..3");
    SpyCapture capture;
    capture.source = source;
    capture.start = start;
    capture.armed = armed;
    uint32_t start_orbit = start >> 12;
    int start_crossing = int(start & 0xfff);

    // First frame after the arm write whose orbit and crossing match
    if (source < kLinks) {
        const std::vector<Frame>& link = frames[size_t(source)];
        for (const LinkRun& run : output.link_runs) {
            if (run.link != source)
                continue;
            for (int64_t index = std::max(run.first, armed + 1); index < run.end && capture.first < 0; ++index) {
                int64_t count = index - run.first;
                if (uint32_t(count / kOrbitLength) % (1u << 20) == start_orbit && count % kOrbitLength == start_crossing)
                    capture.first = index;
            }
            if (capture.first >= 0)
                break;
        }
        if (capture.first < 0)
            return capture;

        // Known lane bytes only where the link is running and the frame arrived
        for (int64_t index = capture.first; index < capture.first + kSpyFrames && index < int64_t(link.size());
             ++index) {
            const Frame& frame = link[size_t(index)];
            size_t i = size_t(capture.captured++);
            capture.words[i] = (uint32_t(frame.lanes[3]) << 24) | (uint32_t(frame.lanes[2]) << 16) |
                               (uint32_t(frame.lanes[1]) << 8) | frame.lanes[0];
            bool running = false;
            for (const LinkRun& run : output.link_runs)
                running = running || (run.link == source && index >= run.first && index < run.end);
            bool stranded = false;
            for (int64_t ahead = index + 1; ahead <= index + 2 && ahead < int64_t(link.size()); ++ahead)
                stranded = stranded || link[size_t(ahead)].state == FrameState::kClockStopped;
            capture.known[i] = running && frame.state == FrameState::kSent && !stranded;
        }
        return capture;
    }

    // Primitive stream, by the period's orbit and crossing of the count
    int64_t sync = output.sync_crossing;
    if (sync < 0)
        return capture;
    int64_t length = int64_t(output.frames.size());
    for (int64_t index = std::max(sync, armed + 1); index < length && capture.first < 0; ++index) {
        int64_t count = index - sync;
        if (uint32_t(count / kOrbitLength) % (1u << 20) == start_orbit && count % kOrbitLength == start_crossing)
            capture.first = index;
    }
    if (capture.first < 0)
        return capture;
    for (int64_t index = capture.first; index < capture.first + kSpyFrames && index < length; ++index) {
        const OutputFrame& frame = output.frames[size_t(index)];
        size_t i = size_t(capture.captured++);
        capture.words[i] = (frame.valid ? 1u << 31 : 0u) | (frame.orbit ? 1u << 30 : 0u) | (frame.word & 0xffffff);
        capture.known[i] = index >= sync + kSpyCountSettle;
    }
    return capture;
}

}  // namespace dtbx
