// ============================================================================
// tb_main.cpp  Top-level testbench against the bit-exact model
// ============================================================================

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_harness.h"
#include "Vtb_harness__Dpi.h"
#include "verilated.h"

#include "candidates.h"
#include "capture.h"
#include "case_file.h"
#include "dtbx/model.h"
#include "eth_check.h"
#include "phy.h"
#include "stimulus.h"
#include "tb_common.h"

namespace tb {

// Changes of an asynchronous FIFO side off its own clock, from the harness
struct FifoSideChange {
    std::string scope;
    int side = 0;   // 0 write, 1 read
    int64_t time_ps = 0;
};

std::vector<FifoSideChange> fifo_side_changes;

std::string hex(uint64_t value, int digits)
{
    char text[32];
    std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

namespace {

constexpr int kReportLines = 24;
constexpr int64_t kReadCountCycles = 2;
constexpr int64_t kResetDelayPs = 1000;
constexpr int64_t kEthClockAbsentPs = 1000000;

int64_t period_of(int64_t time_ps, int64_t origin_ps)
{
    int64_t relative = time_ps - origin_ps;
    return relative >= 0 ? relative / kCrossingPs : -1 - (-relative - 1) / kCrossingPs;
}

// ============================================================================
// Reset pulses on the forced soft reset inputs
// ============================================================================

// A pulse is asserted 1 ns after the engine clock edge that starts phase 1
// of its crossing. Frame C - 8, presented at phase 0 of crossing C, has then
// been taken. The engine side of a link FIFO sees an rx reset two cycles
// later, through its synchronizer, so frame C - 7, chosen at the end of that
// phase 1, is still read, and the first frame that an rx reset can lose is
// exactly C - 6.
class ResetSource : public Source {
public:
    struct Record {
        ResetPulse pulse;
        int64_t phase0_ps = -1;     // engine clock edge that started the crossing
        int64_t asserted_ps = -1;
        int64_t released_ps = -1;
        int64_t domain_end_ps = -1;
        bool domain_seen = false;
    };

    ResetSource(const std::vector<ResetPulse>& pulses, int64_t origin_ps) : origin_ps_(origin_ps)
    {
        for (const auto& pulse : pulses)
            records.push_back({pulse});
        std::sort(records.begin(), records.end(),
                  [](const Record& a, const Record& b) { return a.pulse.crossing < b.pulse.crossing; });
    }

    void phase1_edge(int64_t time_ps, int64_t phase0_ps)
    {
        if (next_ < records.size() && next_ps_ == kNever && records[next_].pulse.event_frame < 0 &&
            time_ps >= origin_ps_ + records[next_].pulse.crossing * kCrossingPs) {
            next_ps_ = time_ps + kResetDelayPs;
            records[next_].phase0_ps = phase0_ps;
        }
    }

    // A pulse timed by an event frame is asserted its delay after the end
    // of that frame at the pins. It can cut the output frame in flight, so
    // it is booked to the period before.
    void event_frame_end(int count, int64_t end_ps, int64_t time_ps)
    {
        if (next_ < records.size() && next_ps_ == kNever && records[next_].pulse.event_frame == count) {
            next_ps_ = std::max(end_ps + records[next_].pulse.delay_ns * 1000, time_ps + 1);
            records[next_].phase0_ps = next_ps_ - kCrossingPs;
        }
    }

    void domains(uint8_t state, int64_t time_ps)
    {
        for (Record& record : records) {
            uint8_t mask = uint8_t(1u << int(record.pulse.domain));
            if (record.asserted_ps >= 0 && (state & mask))
                record.domain_seen = true;
            if (record.released_ps >= 0 && record.domain_end_ps < 0 && record.domain_seen && !(state & mask))
                record.domain_end_ps = time_ps;
        }
    }

    void fire(Pins&) override
    {
        Record& record = records[next_];
        uint8_t mask = uint8_t(1u << int(record.pulse.domain));
        if (record.asserted_ps < 0) {
            record.asserted_ps = next_ps_;
            forced = uint8_t(forced | mask);
            next_ps_ += record.pulse.length_ns * 1000;
        } else {
            record.released_ps = next_ps_;
            forced = uint8_t(forced & ~mask);
            next_ps_ = kNever;
            ++next_;
        }
    }

    uint8_t forced = 0;
    std::vector<Record> records;

private:
    int64_t origin_ps_;
    size_t next_ = 0;
};

// ============================================================================
// Engine-side frame status of every link, from the probes
// ============================================================================

enum Status : uint8_t { kUnseen, kOk, kMissing, kBad };

// Only crossings with sync_ok are logged, because the receiver drains its
// FIFO before and shows neither a good nor a missing frame.
struct StatusLog {
    std::vector<uint8_t> frames[kLinks];

    void sample(int64_t frame, uint8_t ok, uint8_t missing)
    {
        if (frame < 0)
            return;
        for (int link = 0; link < kLinks; ++link) {
            auto& log = frames[link];
            if (log.size() <= size_t(frame))
                log.resize(size_t(frame) + 1, kUnseen);
            log[size_t(frame)] = (ok >> link) & 1 ? kOk : (missing >> link) & 1 ? kMissing : kBad;
        }
    }

    uint8_t at(int link, int64_t frame) const
    {
        return frame >= 0 && size_t(frame) < frames[link].size() ? frames[link][size_t(frame)] : kUnseen;
    }
};

// ============================================================================
// Simulation of the top level
// ============================================================================

// A rise of sync_ok, completed at the next phase 0 edge. The count starts at
// the crossing whose cross_count is 0, so start = period - cross_count.
struct SyncRise {
    int64_t rise_ps = -1;
    int64_t phase0_ps = -1;
    int64_t period = -1;
    int cross_count = 0;
    int orbit_crossing = 0;
    int64_t start = -1;
};

struct Run {
    PrimCapture capture;
    std::vector<SyncRise> sync_rises;
    std::vector<int64_t> sync_falls;
    std::vector<std::pair<int64_t, uint8_t>> domain_changes;   // after the first count start
    StatusLog status;
    EngineProbe engines;
    std::vector<ResetSource::Record> resets;
    std::vector<std::pair<int64_t, int64_t>> bunch_stops;   // first rising edge left out, restart
    EthRun eth;
    std::vector<int64_t> eth_delimiters;
    int eth_frames_counted = -1;
    int ttc_tap = -1;   // the timing decoder's delay tap at the end
    long evaluations = 0;
    double wall_seconds = 0;
    std::string error;
};

void simulate(int argc, char** argv, const CaseSpec& spec, const std::vector<uint8_t>& timing,
              const std::array<std::vector<dtbx::Frame>, dtbx::kLinks>& frames, Run& run)
{
    int64_t origin = spec.bunch_origin_ps;
    int64_t crossings = int64_t(timing.size());
    int64_t end_ps = origin + (crossings + 2) * kCrossingPs;

    BunchClock bunch(origin, end_ps);
    TimingSource ttc(timing, origin + spec.ttc_offset_ps);
    std::vector<std::unique_ptr<LinkSource>> links;
    for (int link = 0; link < kLinks; ++link) {
        LinkPlan plan = spec.links[link];
        plan.origin_ps = origin + spec.front_end_delay_ps;
        links.push_back(std::make_unique<LinkSource>(plan, frames[size_t(link)]));
    }
    PhyModel phy(origin + 1300, origin + 2900, origin, spec.eth.receive_phase, end_ps, spec.eth.data_skew_ps);
    for (const auto& frame : spec.eth_frames)
        phy.send(origin + frame.first * kCrossingPs, filler_frame(frame.second));
    for (const BunchStop& stop : spec.bunch_stops)
        if (stop.crossing >= 0) {
            int64_t from = origin + stop.crossing * kCrossingPs;
            run.bunch_stops.push_back({bunch.stop(from, from + stop.length_ns * 1000), from + stop.length_ns * 1000});
        }
    for (const auto& stop : spec.eth_clock_stops) {
        int64_t from = origin + stop.first * kCrossingPs;
        phy.stop_reference(from, from + stop.second * 1000);
        run.eth.reference_stops.push_back({from, from + stop.second * 1000});
    }

    // requests, and those that wait for the end of a reset
    const std::vector<RequestSpec>& requests = spec.eth.requests;
    auto request_frame = [&](size_t r) { return request_bytes(requests[r], request_sequence(requests[r], r)); };
    run.eth.request_frame.assign(requests.size(), size_t(-1));
    for (size_t r = 0; r < requests.size(); ++r)
        if (requests[r].after_reset < 0 && !requests[r].chained)
            run.eth.request_frame[r] = phy.send(origin + requests[r].crossing * kCrossingPs, request_frame(r),
                                                request_error_byte(requests[r]));
    ResetSource resets(spec.resets, origin);
    Source* sources[] = {&bunch, &ttc, links[0].get(), links[1].get(), links[2].get(), &phy, &resets};

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_harness>(context.get(), "top");
    int precision = context->timeprecision();
    if (precision > -12) {
        run.error = "simulation precision 1e" + std::to_string(precision) + " s is coarser than 1 ps";
        return;
    }
    int64_t scale = 1;
    for (int p = precision; p < -12; ++p)
        scale *= 10;

    if (const char* window = std::getenv("TB_DUMP_PERIODS")) {
        long long first = 0, last = 0;
        if (std::sscanf(window, "%lld,%lld", &first, &last) == 2) {
            run.capture.dump_from_ps = origin + first * kCrossingPs;
            run.capture.dump_to_ps = origin + last * kCrossingPs;
        }
    }

    // Stimulus check: link 0 decoded at the input pins, without lane skew
    PrimCapture input;
    bool check_input = std::getenv("TB_CHECK_INPUT") != nullptr;

    Pins pins;
    auto drive = [&]() {
        top->bunch_clk = pins.bunch_clk;
        top->ttc = pins.ttc;
        top->link0_clk = pins.link_clk[0];
        top->link1_clk = pins.link_clk[1];
        top->link2_clk = pins.link_clk[2];
        top->link0_data = pins.link_data[0];
        top->link1_data = pins.link_data[1];
        top->link2_data = pins.link_data[2];
        top->eth_ref_clk = pins.eth_ref_clk;
        top->eth_rxc = pins.eth_rxc;
        top->eth_rx_ctl = pins.eth_rx_ctl;
        top->eth_rxd = pins.eth_rxd;
        top->tb_mdio_drive = pins.mdio_drive;
        top->tb_mdio_value = pins.mdio_value;
        top->tb_reset = resets.forced;
    };

    auto wall_start = std::chrono::steady_clock::now();
    drive();
    top->eval();
    run.evaluations = 1;
    int engine_clk = top->tb_engine_clk;
    int eth_clk = top->tb_eth_clk;
    size_t replies_seen = 0;
    int event_frames = 0;
    bool sync_ok = top->tb_sync_ok;
    bool rise_open = false;
    uint8_t domain_state = top->tb_domain_rst;
    run.eth.domains.push_back({0, domain_state});
    uint8_t link_req = top->tb_link_req;
    int64_t phase0_ps = -1;
    int64_t end_units = end_ps * scale;
    bool read_armed = false;
    int reads_pending = 0;

    while (!context->gotFinish()) {
        int64_t next_ps = kNever;
        for (Source* source : sources)
            next_ps = std::min(next_ps, source->next_ps());
        int64_t next_units = next_ps == kNever ? kNever : next_ps * scale;
        if (top->eventsPending())
            next_units = std::min<int64_t>(next_units, int64_t(top->nextTimeSlot()));
        if (next_units > end_units)
            break;

        int64_t now_ps = next_units / scale;
        run.capture.sample_before(now_ps);
        if (check_input)
            input.sample_before(now_ps);
        context->time(uint64_t(next_units));
        if (next_units % scale == 0)
            for (Source* source : sources)
                if (source->next_ps() == now_ps)
                    source->fire(pins);
        drive();
        top->eval();
        ++run.evaluations;
        run.capture.observe(now_ps, top->prim_clk, top->prim_data);
        phy.observe(now_ps, top->eth_txc, top->eth_tx_ctl, top->eth_txd);
        phy.observe_mdio(now_ps, top->eth_mdc, top->eth_mdio_out, pins);

        // a chained request follows the reply to the one before it, as a
        // host would, so a block of reads never overfills the eth_rx FIFO
        while (replies_seen < phy.received.size()) {
            const PhyFrameReceived& received = phy.received[replies_seen++];
            dtbx::DecodedFrame reply = dtbx::decode_transmitted(received.bytes);
            if (reply.error == dtbx::FrameError::kNone && reply.kind == dtbx::kEventFrame) {
                resets.event_frame_end(++event_frames, received.end_ps, now_ps);
                for (const BunchStop& stop : spec.bunch_stops)
                    if (stop.event_frame == event_frames) {
                        int64_t from = std::max(received.end_ps + stop.delay_ns * 1000, now_ps + 1);
                        run.bunch_stops.push_back(
                            {bunch.stop(from, from + stop.length_ns * 1000), from + stop.length_ns * 1000});
                    }
            }
            if (reply.error != dtbx::FrameError::kNone || reply.kind != dtbx::kReplyFrame)
                continue;
            for (size_t r = 1; r < requests.size(); ++r)
                if (requests[r].chained && run.eth.request_frame[r] == size_t(-1) &&
                    request_sequence(requests[r - 1], r - 1) == reply.sequence &&
                    run.eth.request_frame[r - 1] != size_t(-1))
                    run.eth.request_frame[r] =
                        phy.send(std::max(now_ps, origin + requests[r].crossing * kCrossingPs), request_frame(r));
        }
        if (check_input)
            input.observe(now_ps, pins.link_clk[0], pins.link_data[0]);

        // sync_ok edges; a reset clears it without a clock
        if (bool(top->tb_sync_ok) != sync_ok) {
            sync_ok = top->tb_sync_ok;
            if (sync_ok) {
                run.sync_rises.push_back({});
                run.sync_rises.back().rise_ps = now_ps;
                rise_open = true;
            } else {
                run.sync_falls.push_back(now_ps);
                if (rise_open)
                    run.sync_rises.pop_back();
                rise_open = false;
            }
        }

        // engine clock edges: count start, frame status and reset timing
        if (top->tb_engine_clk != engine_clk) {
            engine_clk = top->tb_engine_clk;
            if (engine_clk) {
                if (top->tb_inject && phase0_ps >= 0)
                    run.eth.inject.push_back({2 * period_of(top->tb_cross_phase ? phase0_ps : now_ps, origin) +
                                                  top->tb_cross_phase,
                                              uint8_t(top->tb_inject)});
                if (!top->tb_cross_phase) {
                    phase0_ps = now_ps;
                    if (rise_open && sync_ok) {
                        SyncRise& rise = run.sync_rises.back();
                        rise.phase0_ps = now_ps;
                        rise.period = period_of(now_ps, origin);
                        rise.cross_count = top->tb_cross_count;
                        rise.orbit_crossing = top->tb_orbit_crossing;
                        rise.start = rise.period - rise.cross_count;
                        rise_open = false;
                    }
                } else {
                    if (phase0_ps >= 0 && top->tb_sync_ok)
                        run.status.sample(period_of(phase0_ps, origin) - dtbx::kReadDelay, top->tb_frame_ok,
                                          top->tb_frame_missing);
                    resets.phase1_edge(now_ps, phase0_ps);
                    if (phase0_ps >= 0)
                        run.engines.candidates(period_of(phase0_ps, origin), top->tb_cand_n.data(),
                                               top->tb_cand_n1.data());
                }
                if (phase0_ps >= 0)
                    run.engines.events(2 * period_of(phase0_ps, origin) + top->tb_cross_phase,
                                       top->tb_engine_events.data());

                // A derandomizer read enters the read count's synchronizer
                // at this edge and reaches the room two cycles later
                for (; reads_pending > 0 && phase0_ps >= 0; --reads_pending)
                    run.eth.word_read.push_back(2 * period_of(phase0_ps, origin) + top->tb_cross_phase +
                                                kReadCountCycles);
            }
        }
        // Derandomizer reads, each taken at the eth edge after the cycle in
        // which valid and ready are seen
        if (top->tb_eth_clk != eth_clk) {
            eth_clk = top->tb_eth_clk;
            if (eth_clk) {
                reads_pending += read_armed ? 1 : 0;
                read_armed = top->tb_event_read;
            }
        }
        // every rise of a register handshake's request line
        if (top->tb_link_req != link_req) {
            for (int line = 0; line < 4; ++line)
                if (((top->tb_link_req & ~link_req) >> line) & 1)
                    run.eth.handshakes[size_t(line)].push_back(now_ps);
            link_req = top->tb_link_req;
        }
        if (top->tb_domain_rst != domain_state || resets.forced) {
            // a frame starts in the first eth_rx cycle after an eth_rx reset
            // that finds the PHY idle
            // a waiting request, or else a filler frame, starts in the first
            // receive cycle after an eth_rx reset that finds the PHY idle
            uint8_t released = uint8_t(domain_state & ~top->tb_domain_rst);
            bool started = false;
            for (size_t r = 0; r < requests.size(); ++r)
                if (requests[r].after_reset >= 0 && run.eth.request_frame[r] == size_t(-1) &&
                    ((released >> requests[r].after_reset) & 1) && !started &&
                    now_ps >= origin + requests[r].crossing * kCrossingPs) {
                    run.eth.request_frame[r] = phy.send(now_ps, request_frame(r), request_error_byte(requests[r]));
                    started = true;
                }
            if (!started && (released & (1u << int(Domain::kEthRx))) && phy.idle(now_ps))
                phy.send(now_ps, filler_frame(64));
            domain_state = top->tb_domain_rst;
            run.eth.domains.push_back({now_ps, domain_state});
            resets.domains(domain_state, now_ps);
            if (!run.sync_rises.empty())
                run.domain_changes.push_back({now_ps, domain_state});
        }
    }
    run.capture.sample_before(end_ps);
    if (check_input) {
        input.frame();
        long same = 0, different = 0;
        for (const CapturedFrame& frame : input.frames) {
            int64_t f = period_of(frame.first_bit_ps - spec.front_end_delay_ps + kCrossingPs / 2, origin);
            bool equal = f >= 0 && f < crossings;
            for (int lane = 0; lane < kLanes && equal; ++lane)
                equal = frame.lane[lane] == frames[0][size_t(f)].lanes[size_t(lane)];
            (equal ? same : different) += 1;
        }
        std::printf("  link 0 at the pins: %ld frames as sent, %ld different, %zu lock losses\n", same, different,
                    input.losses.size());
    }
    run.eth.sent = phy.sent;
    run.eth.received = phy.received;
    run.eth.txc_period_errors = phy.txc_period_errors;
    run.eth.receive_phase_min_ps = phy.receive_phase_min_ps;
    run.eth.receive_phase_max_ps = phy.receive_phase_max_ps;
    run.eth.receive_edges = phy.receive_edges;
    run.eth.mdio_registers = phy.mdio_registers;
    run.eth.mdio_reads = phy.mdio_reads;
    run.eth.mdio_writes = phy.mdio_writes;
    run.eth.mdio_errors = phy.mdio_errors;
    for (const PhyFrameSent& frame : phy.sent)
        if (frame.delimiter_ps >= 0 && frame.end_ps >= 0)
            run.eth_delimiters.push_back(frame.delimiter_ps);
    run.eth_frames_counted = top->tb_eth_rx_frames;
    run.ttc_tap = top->tb_ttc_tap;
    top->final();
    run.wall_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    run.resets = resets.records;

    // A bunch clock stop drops the PLL lock, which resets the engine and
    // every rx domain. Each is booked as a reset from the period before the
    // stop to the domain's own release.
    for (const auto& stop : run.bunch_stops)
        for (Domain domain : {Domain::kEngine, Domain::kRx0, Domain::kRx1, Domain::kRx2}) {
            ResetSource::Record record;
            record.pulse.domain = domain;
            record.pulse.crossing = period_of(stop.first, origin);
            record.pulse.length_ns = (stop.second - stop.first) / 1000;
            record.phase0_ps = stop.first - kCrossingPs;
            record.asserted_ps = stop.first;
            record.released_ps = stop.second;
            uint8_t mask = uint8_t(1u << int(domain));
            for (const auto& change : run.eth.domains) {
                if (change.first < stop.first)
                    continue;
                if (change.second & mask)
                    record.domain_seen = true;
                else if (record.domain_seen && change.first >= stop.second) {
                    record.domain_end_ps = change.first;
                    break;
                }
            }
            run.resets.push_back(record);
        }
}

// Drives the capture with the model's own output frames, to check the
// capture and the comparison alone. As the design does, the pre-count frames
// start 18.75 ns into their period and continue for two periods of the
// count, the third period holds the last 4 bits of a pre-count frame and the
// frames from the fourth period on start 6.25 ns into their period.
void replay(const CaseSpec& spec, const dtbx::Output& output, Run& run)
{
    int64_t time = 0;
    int clock = 0;
    int64_t sync = output.sync_crossing < 0 ? int64_t(output.frames.size()) : output.sync_crossing;
    for (size_t k = 0; k < output.frames.size(); ++k) {
        int64_t period = int64_t(k);
        bool late = period < sync + 3;
        const dtbx::OutputFrame& frame = period < sync + 3 ? output.frames[0] : output.frames[k];
        int first = period == sync + 2 ? kBitsPerLane / 2 : 0;
        for (int bit = first; bit < kBitsPerLane; ++bit) {
            time = spec.bunch_origin_ps + period * kCrossingPs + (late ? 3 : 1) * kCrossingPs / 4 +
                   (bit - first) * kBitPs;
            int data = 0;
            for (int lane = 0; lane < kLanes; ++lane)
                data |= ((frame.lanes[size_t(lane)] >> (7 - bit)) & 1) << lane;
            clock ^= 1;
            run.capture.sample_before(time);
            run.capture.observe(time, clock, data);
        }
    }
    run.capture.sample_before(time + kCrossingPs);
}

// ============================================================================
// Expected output
// ============================================================================

// Before the count start only the flags are compared, and a frame may start
// in either half of its period. In the first four periods of the count a
// frame is either the expected one or still the pre-count frame. From the
// fifth period on every frame is compared in full. Around an engine reset a
// frame is either the old count's frame or an idle frame with the sync flag.
enum class Mode : uint8_t { kFull, kEarly, kFlags, kReset, kStopped };

constexpr int64_t kEarlyPeriods = 4;
constexpr uint32_t kPreCountWord = 0x000008;

// A synchronized frame is descrambled with the keystream of its orbit
// position, so no orbit frame needs to be seen first.
struct Expected {
    std::vector<Mode> mode;
    std::vector<int> position;
    std::vector<dtbx::OutputFrame> frame;
    std::vector<std::string> notes;
    std::vector<std::unique_ptr<dtbx::Output>> outputs;
    std::vector<int64_t> starts;
    std::array<std::vector<dtbx::Frame>, dtbx::kLinks> frames;   // as given to the model
    std::vector<int64_t> design_syncs;   // the design's count start for each model run, -1 if none
};

// Frames of a link beyond its phase bound are given to the model as the RTL
// saw them: lane 2 of a frame that was not read carries a flipped header,
// which the model takes as a bad frame without a relock. A frame flagged on
// every link at once is left to the model.
void mark_unread(std::vector<dtbx::Frame>& frames, int64_t frame)
{
    if (frame >= 0 && frame < int64_t(frames.size()))
        frames[size_t(frame)].lanes[2] ^= 0xc0;
}

void build_expected(const CaseSpec& spec, const std::vector<uint8_t>& timing,
                    std::array<std::vector<dtbx::Frame>, dtbx::kLinks> frames, const Run& run,
                    Expected& expected, std::string& error)
{
    int64_t crossings = int64_t(timing.size());
    int64_t origin = spec.bunch_origin_ps;
    std::vector<std::pair<int64_t, int64_t>> around_resets;
    std::vector<std::pair<int64_t, int64_t>> stopped;   // bunch clock stop to the engine's release
    std::vector<std::pair<int64_t, std::vector<uint8_t>>> restarts;   // domain end, words

    for (const auto& record : run.resets) {
        const char* name = domain_name(record.pulse.domain);
        if (record.asserted_ps < 0 || record.released_ps < 0 || record.domain_end_ps < 0) {
            error = std::string("reset of ") + name + " did not take effect";
            return;
        }
        int64_t asserted = period_of(record.phase0_ps, origin);
        int64_t ended = period_of(record.domain_end_ps, origin);
        char text[200];
        std::snprintf(text, sizeof text, "reset %s asserted in period %lld, domain left reset in period %lld",
                      name, (long long)asserted, (long long)ended);
        expected.notes.push_back(text);

        switch (record.pulse.domain) {
        case Domain::kRx0:
        case Domain::kRx1:
        case Domain::kRx2: {
            // frames not yet read are lost, the link relocks from clean input;
            // the read side sees the reset through its synchronizer and still
            // reads frame C - 7
            int link = int(record.pulse.domain) - int(Domain::kRx0);
            int64_t first = asserted - dtbx::kReadDelay + 2;
            int64_t clean = ended + 2;
            for (int64_t f = std::max<int64_t>(0, first); f < std::min(clean, crossings); ++f)
                frames[size_t(link)][size_t(f)].state = dtbx::FrameState::kLost;
            std::snprintf(text, sizeof text, "model: link %d frames %lld..%lld lost", link, (long long)first,
                          (long long)clean - 1);
            expected.notes.push_back(text);
            break;
        }
        case Domain::kEngine: {
            // the decoder starts again from the words after the reset
            std::vector<uint8_t> words = timing;
            for (int64_t k = 0; k <= ended && k < crossings; ++k)
                words[size_t(k)] = 0;
            restarts.push_back({record.domain_end_ps, words});

            // A bunch clock stop stops the transmit clock as well, so no
            // frame is expected until the transmit gearing runs again
            bool bunch_stop = false;
            for (const auto& stop : run.bunch_stops)
                bunch_stop |= record.asserted_ps == stop.first;
            if (bunch_stop) {
                stopped.push_back({asserted, ended + 2});
                std::snprintf(text, sizeof text,
                              "periods %lld..%lld around the bunch clock stop: output not checked",
                              (long long)asserted, (long long)ended + 2);
            } else {
                around_resets.push_back({asserted, ended + 2});
                std::snprintf(text, sizeof text,
                              "periods %lld..%lld around the reset: the old count's frame or an idle frame",
                              (long long)asserted, (long long)ended + 2);
            }
            expected.notes.push_back(text);
            break;
        }
        case Domain::kEth:
        case Domain::kEthRx:
            break;
        }
    }

    // frames the RTL did not read while a link phase was beyond its bound
    for (int link = 0; link < kLinks; ++link) {
        const PhaseProfile& phase = spec.links[link].phase;
        bool beyond = false;
        for (const auto& point : phase.points)
            beyond |= std::abs(point.second) > kCrossingPs / 2;
        if (!beyond)
            continue;
        int64_t unread = 0, within = 0, first_within = -1;
        auto flagged = [&](int which, int64_t f) {
            uint8_t status = run.status.at(which, f);
            return status == kMissing || status == kBad;
        };
        for (int64_t f = 0; f < crossings; ++f) {
            if (!flagged(link, f))
                continue;
            bool beyond_bound = std::abs(phase.at(double(f))) > kCrossingPs / 2 ||
                                std::abs(phase.at(double(f + dtbx::kReadDelay))) > kCrossingPs / 2;
            if (beyond_bound) {
                mark_unread(frames[size_t(link)], f);
                ++unread;
            } else if (!flagged((link + 1) % kLinks, f) || !flagged((link + 2) % kLinks, f)) {
                if (within++ == 0)
                    first_within = f;
            }
        }
        char text[200];
        std::snprintf(text, sizeof text, "link %d: %lld frames not read, %lld of them inside the phase bound",
                      link, (long long)unread, (long long)within);
        expected.notes.push_back(text);
        if (unread == 0)
            error = "link " + std::to_string(link) + " phase went beyond the bound and no frame was flagged";
        if (within > 0) {
            std::snprintf(text, sizeof text, "link %d frame %lld flagged at a phase of %.2f ns, inside the bound",
                          link, (long long)first_within, phase.at(double(first_within)) / 1000.0);
            error = text;
        }
    }

    // Model runs, later ones from their restart period on. Each finds its
    // count start by its own decoder rule, and the design's count start for
    // the same run is the first sync_ok rise in its span. Every run keeps
    // the trace that the engine comparison reads.
    dtbx::DesignConfig traced = spec.design;
    traced.trace = true;
    auto design_sync = [&run](int64_t after_ps, int64_t before_ps) {
        for (const SyncRise& rise : run.sync_rises)
            if (rise.rise_ps > after_ps && rise.rise_ps < before_ps)
                return rise.start;
        return int64_t(-1);
    };
    expected.frames = frames;
    int64_t first_restart_ps = restarts.empty() ? kNever : restarts.front().first;
    expected.outputs.push_back(std::make_unique<dtbx::Output>(dtbx::run_design(frames, timing, traced)));
    expected.starts.push_back(0);
    expected.design_syncs.push_back(design_sync(-1, first_restart_ps));
    dtbx::DesignConfig fresh = traced;
    for (size_t r = 0; r < restarts.size(); ++r) {
        const auto& restart = restarts[r];
        int64_t ended = period_of(restart.first, origin);
        expected.design_syncs.push_back(
            design_sync(restart.first, r + 1 < restarts.size() ? restarts[r + 1].first : kNever));
        // the engine reset returns the engine registers to their reset
        // values, and only the writes after it apply to the new count
        dtbx::DesignConfig restarted = fresh;
        restarted.wire_enable = dtbx::DesignConfig().wire_enable;
        restarted.accept_latency = dtbx::DesignConfig().accept_latency;
        restarted.window = dtbx::DesignConfig().window;
        restarted.writes.clear();
        for (const dtbx::RegisterWrite& write : fresh.writes)
            if (write.crossing > ended)
                restarted.writes.push_back(write);
        expected.outputs.push_back(
            std::make_unique<dtbx::Output>(dtbx::run_design(frames, restart.second, restarted)));
        expected.starts.push_back(ended + 3);
        char text[160];
        std::snprintf(text, sizeof text, "model run from period %lld on: sync at crossing %lld",
                      (long long)ended + 3, (long long)expected.outputs.back()->sync_crossing);
        expected.notes.push_back(text);
    }

    int shift = spec.latency - dtbx::kOutputDelay;
    expected.mode.assign(size_t(crossings), Mode::kFlags);
    expected.position.assign(size_t(crossings), -1);
    expected.frame.assign(size_t(crossings), dtbx::OutputFrame{});
    for (int64_t k = 0; k < crossings; ++k) {
        size_t which = 0;
        for (size_t r = 0; r < expected.starts.size(); ++r)
            if (expected.starts[r] <= k)
                which = r;
        const dtbx::Output& output = *expected.outputs[which];
        dtbx::OutputFrame want = output.frames[size_t(k)];
        int64_t source = k - shift;
        if (source >= 0 && source < crossings) {
            want.valid = output.frames[size_t(source)].valid;
            want.word = output.frames[size_t(source)].word;
        }
        expected.frame[size_t(k)] = want;
        int64_t sync = output.sync_crossing;
        bool synced = sync >= 0 && k >= sync;
        expected.mode[size_t(k)] = !synced ? Mode::kFlags : k < sync + kEarlyPeriods ? Mode::kEarly : Mode::kFull;
        if (synced)
            expected.position[size_t(k)] = in_orbit(k - sync);
        for (const auto& window : around_resets)
            if (k >= window.first && k <= window.second)
                expected.mode[size_t(k)] = Mode::kReset;
        for (const auto& window : stopped)
            if (k >= window.first && k <= window.second)
                expected.mode[size_t(k)] = Mode::kStopped;
    }
}

// ============================================================================
// Comparison
// ============================================================================

std::string describe(bool valid, bool orbit, uint32_t word)
{
    int angle = int(word >> 12) & 31;
    if (angle & 16)
        angle -= 32;
    char text[160];
    std::snprintf(text, sizeof text, "v%d o%d %s (q%d g%d a%d c%d f%d link%d sync%d n%d)", valid, orbit,
                  hex(word, 6).c_str(), int(word >> 22) & 3, int(word >> 17) & 31, angle, int(word >> 8) & 15,
                  int(word >> 5) & 7, int(word >> 4) & 1, int(word >> 3) & 1, int(word & 7));
    return text;
}

struct Result {
    long full = 0;
    long flags = 0;
    long mismatches = 0;
    long late_first_bits = 0;
    long missing = 0;
    long duplicates = 0;
    long uncovered = 0;
    long pin_errors = 0;
    long early_pre_count = 0;   // pre-count frames in the first periods of the count
    long around_resets = 0;     // frames checked around an engine reset
    int64_t first_full = -1;
    std::map<int64_t, long> latency;   // measured latency, primitives found
    std::map<std::string, long> kinds;   // mismatches by the field that differs
    std::map<std::string, std::string> first_of_kind;
    int64_t first_bit_min = kNever;
    int64_t first_bit_max = -kNever;
    std::vector<std::string> lines;

    void note(const std::string& line)
    {
        if (int(lines.size()) < kReportLines)
            lines.push_back(line);
    }

    long failures() const { return mismatches + late_first_bits + missing + duplicates + uncovered + pin_errors; }
};

Result compare(const CaseSpec& spec, const Run& run, const Expected& expected)
{
    Result result;
    std::vector<uint32_t> keystream(kOrbit);
    Keystream generator;
    for (uint32_t& word : keystream)
        word = generator.next_word();

    int64_t origin = spec.bunch_origin_ps;
    int64_t crossings = int64_t(expected.mode.size());
    std::vector<int> seen(size_t(crossings), 0);
    std::vector<bool> full(size_t(crossings), false);
    int64_t first_seen = -1;
    auto flag = [&result](const std::string& kind, const std::string& line) {
        ++result.mismatches;
        result.note("MISMATCH " + line);
        if (result.kinds[kind]++ == 0)
            result.first_of_kind[kind] = "MISMATCH " + line;
    };

    for (const CapturedFrame& frame : run.capture.frames) {
        int64_t k = period_of(frame.first_bit_ps, origin);
        if (k < 0 || k >= crossings)
            continue;
        if (first_seen < 0)
            first_seen = k;
        ++seen[size_t(k)];

        const dtbx::OutputFrame& want = expected.frame[size_t(k)];
        Mode mode = expected.mode[size_t(k)];
        bool pre_count_form = frame.header_ok && frame.flags_agree && !frame.valid && !frame.orbit &&
                              (frame.payload ^ keystream[0]) == kPreCountWord;
        bool early_pre_count = mode == Mode::kEarly && pre_count_form;
        if (early_pre_count) {
            ++result.early_pre_count;
            continue;
        }
        if (mode == Mode::kStopped)
            continue;

        // around an engine reset: the old count's frame, or an idle frame
        // with the sync flag on the count's keystream or the pre-count one
        if (mode == Mode::kReset) {
            ++result.around_resets;
            int position = expected.position[size_t(k)];
            bool framed = frame.header_ok && frame.flags_agree;
            bool old_count = false;
            bool idle = framed && !frame.valid && !frame.orbit && ((frame.payload ^ keystream[0]) & 0xffff08) == 8;
            if (framed && position >= 0) {
                uint32_t word = frame.payload ^ keystream[size_t(position)];
                old_count = frame.valid == want.valid && frame.orbit == want.orbit && word == want.word;
                idle |= !frame.valid && (!frame.orbit || position == 0) && (word & 0xffff08) == 8;
            }
            if (old_count || idle)
                continue;
            std::string got = framed ? describe(frame.valid, frame.orbit,
                                                frame.payload ^ keystream[size_t(std::max(position, 0))])
                                     : "bad headers, lanes " + hex(frame.lane[0], 2) + " " + hex(frame.lane[1], 2) +
                                           " " + hex(frame.lane[2], 2) + " " + hex(frame.lane[3], 2);
            flag("frame around an engine reset", "period " + std::to_string(k) +
                                                     " around an engine reset: expected the old count's frame or an "
                                                     "idle frame, got " + got);
            continue;
        }

        // first bit inside the first half of the bunch period once counting
        int64_t offset = frame.first_bit_ps - origin - k * kCrossingPs;
        if (mode != Mode::kFlags) {
            result.first_bit_min = std::min(result.first_bit_min, offset);
            result.first_bit_max = std::max(result.first_bit_max, offset);
            if (offset >= kCrossingPs / 2 && ++result.late_first_bits <= 3)
                result.note("period " + std::to_string(k) + ": first bit " + std::to_string(offset) +
                            " ps after the bunch clock edge, not in the first half");
        }

        bool compare_word = mode == Mode::kFull || mode == Mode::kEarly;
        uint32_t word = compare_word ? frame.payload ^ keystream[size_t(expected.position[size_t(k)])] : 0;
        bool same = frame.header_ok && frame.flags_agree && frame.valid == want.valid && frame.orbit == want.orbit;
        // latency of a primitive: the nearest model frame with the same
        // quality, group, angle and count
        if (compare_word && frame.valid) {
            for (int64_t d : {0, -1, 1, -2, 2, -3, 3, -4, 4, -5, 5, -6, 6, -7, 7, -8, 8}) {
                int64_t other = k + d;
                if (other < 0 || other >= crossings || !expected.frame[size_t(other)].valid ||
                    ((expected.frame[size_t(other)].word ^ word) & 0xffff00) != 0)
                    continue;
                ++result.latency[spec.latency - d];
                break;
            }
        }
        if (compare_word) {
            same &= word == want.word;
            full[size_t(k)] = true;
            ++result.full;
            if (result.first_full < 0)
                result.first_full = k;
        } else {
            ++result.flags;
        }
        if (same)
            continue;
        ++result.mismatches;
        std::string got;
        if (!frame.header_ok || !frame.flags_agree)
            got = "bad headers, lanes " + hex(frame.lane[0], 2) + " " + hex(frame.lane[1], 2) + " " +
                  hex(frame.lane[2], 2) + " " + hex(frame.lane[3], 2);
        else if (!compare_word)
            got = "v" + std::to_string(frame.valid) + " o" + std::to_string(frame.orbit) + " (before sync)";
        else
            got = describe(frame.valid, frame.orbit, word);
        std::string want_text = compare_word ? describe(want.valid, want.orbit, want.word)
                                             : "v" + std::to_string(want.valid) + " o" + std::to_string(want.orbit);
        std::string line = "MISMATCH period " + std::to_string(k) + " crossing " + std::to_string(k - spec.latency) +
                           ": expected " + want_text + ", got " + got;
        result.note(line);

        // classify by the first field that differs, in word order
        uint32_t differ = compare_word ? (word ^ want.word) : 0;
        std::string kind = !frame.header_ok || !frame.flags_agree ? "headers"
                           : frame.orbit != want.orbit             ? "orbit flag"
                           : frame.valid != want.valid             ? "valid flag"
                           : differ & 0xffff00                     ? "primitive"
                           : differ & 0x10                         ? "link flag"
                           : differ & 0x08                         ? "sync flag"
                                                                   : "crossing bits";
        if (result.kinds[kind]++ == 0)
            result.first_of_kind[kind] = line;
    }

    // every period once, and in full wherever the model is synchronized;
    // a period left with the cut frame of a phase change has none
    for (int64_t time : run.capture.fragments_ps) {
        int64_t k = period_of(time, origin);
        result.note("period " + std::to_string(k) + ": frame cut short by a change of the frame phase");
        if (k >= 0 && k < crossings && seen[size_t(k)] == 0 && expected.mode[size_t(k)] != Mode::kFull &&
            expected.mode[size_t(k)] != Mode::kReset)
            seen[size_t(k)] = -1;
    }
    for (int64_t k = std::max<int64_t>(first_seen, 0); k < crossings; ++k) {
        if (seen[size_t(k)] == 0 && expected.mode[size_t(k)] != Mode::kStopped && ++result.missing <= 3)
            result.note("period " + std::to_string(k) + ": no frame captured");
        if (seen[size_t(k)] > 1 && ++result.duplicates <= 3)
            result.note("period " + std::to_string(k) + ": " + std::to_string(seen[size_t(k)]) + " frames captured");
    }
    for (int64_t k = 0; k < crossings; ++k)
        if (expected.mode[size_t(k)] == Mode::kFull && !full[size_t(k)] && ++result.uncovered == 1)
            result.note("period " + std::to_string(k) + " is the first synchronized period not compared in full");
    if (first_seen < 0)
        result.note("no output frame was captured");

    // RGMII frames counted since the last eth_rx reset
    if (!run.eth_delimiters.empty()) {
        int64_t since = -1;
        for (const auto& record : run.resets)
            if (record.pulse.domain == Domain::kEthRx)
                since = std::max(since, record.domain_end_ps);
        // a frame that arrives while eth is in reset may go uncounted
        std::vector<std::pair<int64_t, int64_t>> eth_spans;
        bool in_reset = false;
        for (const auto& change : run.eth.domains) {
            bool now = (change.second >> int(Domain::kEth)) & 1;
            if (now && !in_reset && change.first > 0)
                eth_spans.push_back({change.first, kNever});
            if (!now && in_reset && !eth_spans.empty())
                eth_spans.back().second = change.first;
            in_reset = now;
        }
        long want = 0, maybe = 0;
        int64_t last = origin + crossings * kCrossingPs;
        constexpr int64_t kIntakePs = 400000;
        for (int64_t time : run.eth_delimiters) {
            if (time <= since || time >= last)
                continue;
            ++want;
            for (const auto& span : eth_spans)
                if (time > span.first - kIntakePs && time < span.second + kIntakePs) {
                    ++maybe;
                    break;
                }
        }
        bool same = run.eth_frames_counted >= want - maybe && run.eth_frames_counted <= want;
        result.mismatches += same ? 0 : 1;
        result.note(std::string(same ? "" : "MISMATCH ") + "eth_rx frames counted since the last eth_rx reset " +
                    std::to_string(run.eth_frames_counted) + ", expected " +
                    (maybe ? std::to_string(want - maybe) + " to " : "") + std::to_string(want));
    }

    // sync_ok holds from the count start on, through every timing-stream
    // error, and falls only in an engine reset
    for (int64_t fall : run.sync_falls) {
        bool in_reset = false;
        for (const auto& record : run.resets)
            in_reset |= record.pulse.domain == Domain::kEngine && record.asserted_ps >= 0 &&
                        fall >= record.asserted_ps && (record.domain_end_ps < 0 || fall <= record.domain_end_ps);
        if (!in_reset)
            flag("sync_ok", "sync_ok fell in period " + std::to_string(period_of(fall, origin)) +
                                " outside an engine reset");
    }

    // phase 0 of every count on the first engine cycle of its period
    for (const SyncRise& rise : run.sync_rises) {
        int64_t offset = rise.phase0_ps - origin - rise.period * kCrossingPs;
        if (rise.phase0_ps >= 0 && offset >= kCrossingPs / 2)
            flag("count phase", "count from crossing " + std::to_string(rise.start) + ": phase 0 edge " +
                                    std::to_string(offset) + " ps into period " + std::to_string(rise.period) +
                                    ", not the first engine cycle");
    }

    // pin timing, engine resets included, bunch clock stops left out
    for (const auto* list : {&run.capture.clock_errors, &run.capture.edge_errors, &run.capture.losses})
        for (int64_t time : *list) {
            int64_t k = period_of(time, origin);
            if (k >= 0 && k < crossings && expected.mode[size_t(k)] == Mode::kStopped)
                continue;
            if (++result.pin_errors <= 3)
                result.note(std::string(list == &run.capture.clock_errors ? "prim_clk period wrong"
                                        : list == &run.capture.edge_errors ? "prim_data edge off its place"
                                                                           : "output framing lost") +
                            " in period " + std::to_string(period_of(time, origin)));
        }
    return result;
}

void print_status(const Run& run, int64_t crossings)
{
    for (int link = 0; link < kLinks; ++link) {
        std::string runs;
        int64_t start = -1;
        int count = 0;
        for (int64_t f = 0; f <= crossings; ++f) {
            uint8_t status = f < crossings ? run.status.at(link, f) : kOk;
            bool flagged = status == kMissing || status == kBad;
            if (flagged && start < 0)
                start = f;
            if (!flagged && start >= 0) {
                if (++count <= 6)
                    runs += " " + std::to_string(start) + ".." + std::to_string(f - 1);
                start = -1;
            }
        }
        std::printf("  link %d frames flagged by the RTL:%s%s\n", link, count ? runs.c_str() : " none",
                    count > 6 ? " ..." : "");
    }
}

}  // namespace

}  // namespace tb

// ============================================================================
// Main
// ============================================================================

void tb_fifo_side_change(const char* scope, int side, long long time_ps)
{
    tb::fifo_side_changes.push_back({scope, side, int64_t(time_ps)});
}

int main(int argc, char** argv)
{
    using namespace tb;

    if (argc >= 2 && std::strcmp(argv[1], "--phy-self-test") == 0)
        return phy_self_test();
    bool self_test = argc >= 3 && std::strcmp(argv[2], "--self-test") == 0;
    if (argc < 2 || argv[1][0] == '-') {
        std::fprintf(stderr, "usage: %s CASE_FILE [--self-test] [+tb_trace=FILE]\n", argv[0]);
        return 2;
    }
    CaseSpec spec;
    std::string error = read_case(argv[1], spec);
    if (!error.empty()) {
        std::printf("ERROR %s\n", error.c_str());
        return 2;
    }

    // stimulus from the model's generator, front ends and timing source
    dtbx::Scenario scenario = dtbx::generate(spec.generator);
    std::array<std::vector<dtbx::Frame>, dtbx::kLinks> frames;
    for (int link = 0; link < kLinks; ++link)
        frames[size_t(link)] = dtbx::frontend(scenario, link).frames;
    std::vector<uint8_t> timing = dtbx::timing_stream(scenario);
    int64_t crossings = int64_t(timing.size());

    // orbit words at crossings that are not crossing 0, with correct parity
    int64_t first_orbit = spec.generator.first_orbit;
    for (int64_t k : spec.misplaced_orbits) {
        if (k >= crossings || in_orbit(k - first_orbit) == 0) {
            std::printf("ERROR misplaced_orbit crossing=%lld is outside the run or at an orbit crossing\n",
                        (long long)k);
            return 2;
        }
        uint8_t word = uint8_t((timing[size_t(k)] | 8) & 0xe);
        timing[size_t(k)] = uint8_t(word | (((word >> 3) ^ (word >> 2) ^ (word >> 1)) & 1));
    }

    // late hits replace the content of their frame
    for (const LateHit& late : spec.late_hits) {
        dtbx::Frame* frame = late.frame < crossings ? &frames[size_t(late.link)][size_t(late.frame)] : nullptr;
        if (!frame || frame->state != dtbx::FrameState::kSent) {
            std::printf("ERROR late_hit frame=%lld of link %d is outside the run or not sent\n",
                        (long long)late.frame, late.link);
            return 2;
        }
        frame->valid = true;
        frame->hit = dtbx::hit_word(1, 7, in_orbit(late.frame - late.age - first_orbit), 0);
        frame->lanes = dtbx::encode_lanes(true, frame->orbit, frame->hit, in_orbit(late.frame - first_orbit));
    }

    // hits removed from the quiet end of the run, so counters are final there
    if (spec.eth.quiet_from >= 0)
        for (auto& link : frames)
            for (int64_t f = spec.eth.quiet_from; f < int64_t(link.size()); ++f) {
                dtbx::Frame& frame = link[size_t(f)];
                if (frame.state != dtbx::FrameState::kSent || !frame.valid)
                    continue;
                frame.valid = false;
                frame.hit = 0;
                frame.lanes = dtbx::encode_lanes(false, frame.orbit, 0, in_orbit(f - spec.generator.first_orbit));
            }

    Run run;
    Expected expected;
    std::vector<std::string> eth_notes;
    if (self_test) {
        build_expected(spec, timing, frames, run, expected, error);
        if (error.empty())
            replay(spec, *expected.outputs.front(), run);
    } else {
        simulate(argc, argv, spec, timing, frames, run);
        error = run.error;

        // The model finds its count start from the timing stream alone, and
        // the design's must equal it (checked with the frames). A later rise
        // of sync_ok that does not continue the count without an engine
        // reset between voids the run.
        for (size_t r = 0; r < run.sync_rises.size() && error.empty(); ++r) {
            const SyncRise& rise = run.sync_rises[r];
            bool reset_between = false;
            for (const auto& record : run.resets)
                reset_between |= r > 0 && record.pulse.domain == Domain::kEngine &&
                                 record.asserted_ps > run.sync_rises[r - 1].rise_ps && record.asserted_ps < rise.rise_ps;
            if (rise.start < 0)
                error = "sync_ok rose at the end of the run";
            else if (r > 0 && !reset_between && rise.start != run.sync_rises[r - 1].start)
                error = "sync_ok rose again with a count from crossing " + std::to_string(rise.start) +
                        " instead of " + std::to_string(run.sync_rises[r - 1].start);
        }
        spec.design.sync_crossing = -1;
        spec.design.trace = std::getenv("TB_MODEL_TRACE") != nullptr;
        if (error.empty()) {
            EthContext context{spec.eth.requests, run.eth, spec.bunch_origin_ps, crossings, timing, frames};
            error = eth_model_inputs(context, spec.eth, spec.design, eth_notes);
        }
        if (error.empty())
            build_expected(spec, timing, frames, run, expected, error);
        if (error.empty() && spec.design.trace) {
            if (FILE* file = std::fopen(std::getenv("TB_MODEL_TRACE"), "w")) {
                for (const auto& record : expected.outputs.front()->trace)
                    std::fprintf(file, "%s\n", dtbx::format_trace(record).c_str());
                std::fclose(file);
            } else {
                error = std::string("cannot write ") + std::getenv("TB_MODEL_TRACE");
            }
        }
    }

    // frame the output; the frame phase may change wherever the count has
    // not run for four periods
    if (error.empty()) {
        std::vector<std::pair<int64_t, int64_t>> windows;
        for (int64_t k = 0; k < crossings; ++k)
            if (expected.mode[size_t(k)] != Mode::kFull && expected.mode[size_t(k)] != Mode::kReset) {
                int64_t begin = spec.bunch_origin_ps + k * kCrossingPs;
                if (!windows.empty() && windows.back().second == begin)
                    windows.back().second += kCrossingPs;
                else
                    windows.push_back({begin, begin + kCrossingPs});
            }
        run.capture.frame(windows);
    }
    if (!error.empty()) {
        for (const SyncRise& rise : run.sync_rises)
            std::printf("  sync_ok rose in period %lld: cross_count %d at the next phase 0 in period %lld\n",
                        (long long)period_of(rise.rise_ps, spec.bunch_origin_ps), rise.cross_count,
                        (long long)rise.period);
        std::printf("ERROR %s: %s\n", spec.name.c_str(), error.c_str());
        return 2;
    }
    Result result = compare(spec, run, expected);
    if (!self_test)
        for (size_t r = 0; r < expected.outputs.size(); ++r) {
            int64_t model_sync = expected.outputs[r]->sync_crossing;
            int64_t design_sync = expected.design_syncs[r];
            if (design_sync == model_sync)
                continue;
            ++result.mismatches;
            ++result.kinds["count start"];
            std::string line = "count start of model run " + std::to_string(r) + ": design crossing " +
                               std::to_string(design_sync) + ", model crossing " + std::to_string(model_sync);
            if (!result.first_of_kind.count("count start"))
                result.first_of_kind["count start"] = "mismatch " + line;
            result.note("mismatch " + line);
        }
    EthResult eth;
    if (!self_test) {
        EthContext context{spec.eth.requests, run.eth, spec.bunch_origin_ps, crossings, timing, expected.frames};
        std::vector<const dtbx::Output*> outputs;
        for (const auto& output : expected.outputs)
            outputs.push_back(output.get());
        eth = eth_compare(context, spec.eth, spec.design, outputs, expected.starts);
    }

    // engine candidates and event counters, each model run over its own span
    EngineResult engines;
    if (!self_test) {
        std::vector<ModelSpan> spans;
        for (size_t r = 0; r < expected.outputs.size(); ++r) {
            ModelSpan span;
            span.output = expected.outputs[r].get();
            span.first = r == 0 ? 0 : expected.starts[r];
            span.end = r + 1 < expected.outputs.size() ? expected.starts[r + 1] : crossings;
            span.counters = r + 1 == expected.outputs.size();
            span.counters_end = crossings;
            spans.push_back(span);
        }
        std::vector<bool> skip(size_t(crossings), false);
        for (int64_t k = 0; k < crossings; ++k)
            skip[size_t(k)] = expected.mode[size_t(k)] == Mode::kReset || expected.mode[size_t(k)] == Mode::kStopped;
        engines = compare_engines(run.engines, spans, timing, skip, spec.readout_delay, crossings,
                                  spec.required_events);
    }

    // report
    const dtbx::Output& base = *expected.outputs.front();
    std::printf("case %s%s: %lld crossings in %.1f s, %.0f crossings/s, %ld evaluations\n", spec.name.c_str(),
                self_test ? " (self-test)" : "", (long long)crossings, run.wall_seconds,
                run.wall_seconds > 0 ? double(crossings) / run.wall_seconds : 0.0, run.evaluations);
    for (const auto& note : run.capture.notes)
        std::printf("  %s\n", note.c_str());
    for (const SyncRise& rise : run.sync_rises)
        std::printf("  sync_ok rose in period %lld, at the next phase 0 (%lld ps into period %lld) cross_count %d "
                    "orbit_crossing %d: count start at crossing %lld\n",
                    (long long)period_of(rise.rise_ps, spec.bunch_origin_ps),
                    (long long)(rise.phase0_ps - spec.bunch_origin_ps - rise.period * kCrossingPs),
                    (long long)rise.period, rise.cross_count, rise.orbit_crossing, (long long)rise.start);
    for (int64_t fall : run.sync_falls)
        std::printf("  sync_ok fell in period %lld\n", (long long)period_of(fall, spec.bunch_origin_ps));
    if (!self_test)
        std::printf("  timing decoder delay tap at the end: %d\n", run.ttc_tap);
    uint8_t last_domains = 0;
    for (const auto& change : run.domain_changes) {
        for (int domain = 0; domain < 6; ++domain) {
            uint8_t mask = uint8_t(1u << domain);
            if ((change.second ^ last_domains) & mask)
                std::printf("  %s reset %s in period %lld\n", domain_name(Domain(domain)),
                            change.second & mask ? "asserted" : "released",
                            (long long)period_of(change.first, spec.bunch_origin_ps));
        }
        last_domains = change.second;
    }
    for (const auto& note : expected.notes)
        std::printf("  %s\n", note.c_str());
    for (const auto& note : eth_notes)
        std::printf("  %s\n", note.c_str());
    int64_t first_orbit_out = -1;
    for (const CapturedFrame& frame : run.capture.frames)
        if (frame.header_ok && frame.orbit) {
            first_orbit_out = period_of(frame.first_bit_ps, spec.bunch_origin_ps);
            break;
        }
    long primitives = 0;
    for (const auto& primitive : base.primitives)
        primitives += primitive.quality != 0;
    std::printf("  model: sync at crossing %lld, %ld primitives; first output orbit frame in period %lld\n",
                (long long)base.sync_crossing, primitives, (long long)first_orbit_out);
    std::printf("  frames compared: %ld in full from period %lld, %ld by flags, %ld pre-count frames in the "
                "first periods of a count, %ld around engine resets; first bit %lld..%lld ps into the period "
                "once counting\n",
                result.full, (long long)result.first_full, result.flags, result.early_pre_count,
                result.around_resets, (long long)result.first_bit_min, (long long)result.first_bit_max);
    std::string latency;
    for (const auto& entry : result.latency)
        latency += " " + std::to_string(entry.first) + " (" + std::to_string(entry.second) + ")";
    std::printf("  latency of output primitives matched to the model:%s\n", latency.empty() ? " none" : latency.c_str());
    if (!self_test)
        print_status(run, crossings);
    for (const auto& line : result.lines)
        std::printf("  %s\n", line.c_str());
    for (const auto& kind : result.kinds)
        std::printf("  %ld mismatches in %s, first: %s\n", kind.second, kind.first.c_str(),
                    result.first_of_kind[kind.first].c_str() + 9);

    if (self_test) {
        std::printf("  engine candidates and counters: not compared in the self-test\n");
    } else {
        std::printf("  engine candidates: %ld readouts compared from the count start, %ld with a candidate, "
                    "%ld of bin n + 1 by rank only (raised after the read)\n",
                    engines.readouts, engines.candidates, engines.n1_rank_only);
        for (const auto& line : engines.counter_lines)
            std::printf("  %s\n", line.c_str());
        for (const auto& line : engines.lines)
            std::printf("  %s\n", line.c_str());
        for (const auto& kind : engines.kinds)
            std::printf("  %ld candidate mismatches in %s, first: %s\n", kind.second, kind.first.c_str(),
                        engines.first_of_kind[kind.first].c_str() + 9);
    }
    for (const auto& line : eth.lines)
        std::printf("  eth: %s\n", line.c_str());

    // eth_rst held while eth_ref_clk is absent, from 1 us after its last
    // edge to its return
    for (const auto& stop : spec.eth_clock_stops) {
        int64_t from = spec.bunch_origin_ps + stop.first * kCrossingPs + kEthClockAbsentPs;
        int64_t to = spec.bunch_origin_ps + stop.first * kCrossingPs + stop.second * 1000;
        uint8_t state = 0x3f;
        int64_t released = -1;
        for (const auto& change : run.eth.domains) {
            if (change.first > to)
                break;
            if (change.first > from && !((change.second >> int(Domain::kEth)) & 1) && released < 0)
                released = change.first;
            if (change.first <= from)
                state = change.second;
        }
        if (!((state >> int(Domain::kEth)) & 1))
            released = from;
        bool held = released < 0;
        eth.mismatches += held ? 0 : 1;
        std::printf("  %seth_ref_clk stopped in period %lld for %lld ns: eth_rst %s\n", held ? "" : "MISMATCH ",
                    (long long)stop.first, (long long)stop.second,
                    held ? "held from 1 us after the stop to the return"
                         : ("low at " + std::to_string(released / 1e6) + " us, while the clock is absent").c_str());
    }

    // FIFO sides changed off their own clock
    long fifo_errors = 0;
    if (!self_test) {
        std::map<std::string, long> per_side;
        for (const FifoSideChange& change : fifo_side_changes)
            ++per_side[change.scope.substr(0, change.scope.rfind('.')) + (change.side ? " read" : " write")];
        std::printf("  FIFO sides changed off their own clock: %zu%s\n", fifo_side_changes.size(),
                    spec.check_fifo_sides ? "" : " (not checked in this case)");
        for (const auto& side : per_side)
            std::printf("  %s%s side: %ld changes\n", spec.check_fifo_sides ? "MISMATCH " : "", side.first.c_str(),
                        side.second);
        for (size_t k = 0; k < fifo_side_changes.size() && k < 6; ++k)
            std::printf("  %s side of %s changed at %.3f ns, in period %lld, without its clock\n",
                        fifo_side_changes[k].side ? "read" : "write", fifo_side_changes[k].scope.c_str(),
                        fifo_side_changes[k].time_ps / 1000.0,
                        (long long)period_of(fifo_side_changes[k].time_ps, spec.bunch_origin_ps));
        if (spec.check_fifo_sides)
            fifo_errors = long(fifo_side_changes.size());
    }

    long failures = result.failures() + engines.failures() + eth.mismatches + fifo_errors;
    std::printf("%s %s: %ld mismatches, %ld late first bits, %ld periods missing, %ld not compared, %ld pin "
                "errors, %ld candidate mismatches, %ld counter mismatches, %ld Ethernet mismatches, %ld FIFO side "
                "changes\n",
                failures ? "FAIL" : "PASS", spec.name.c_str(), result.mismatches, result.late_first_bits,
                result.missing + result.duplicates, result.uncovered, result.pin_errors,
                engines.mismatches + engines.model_errors,
                engines.counter_mismatches + engines.early_pulses + engines.unmet, eth.mismatches, fifo_errors);
    return failures ? 1 : 0;
}
