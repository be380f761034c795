// ============================================================================
// eth_check.cpp  Register requests, replies and events against the model
// ============================================================================

#include "eth_check.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <map>
#include <set>

#include "tb_common.h"

namespace tb {

namespace {

constexpr int kMaxLines = 40;
constexpr int64_t kEnginePs = kCrossingPs / 2;

// Register addresses used by the checks
constexpr uint16_t kStatus        = 0x000C;
constexpr uint16_t kAcceptLatency = 0x0010;
constexpr uint16_t kWindow        = 0x0014;
constexpr uint16_t kRateGate      = 0x0018;
constexpr uint16_t kSpyControl    = 0x001C;
constexpr uint16_t kSpyStart      = 0x0020;
constexpr uint16_t kSpyStatus     = 0x0024;
constexpr uint16_t kEccInject     = 0x0028;
constexpr uint16_t kSoftReset     = 0x0008;
constexpr uint16_t kMdioCommand   = 0x0030;
constexpr uint16_t kMdioStatus    = 0x0034;
constexpr uint16_t kEthCount      = 0x0040;
constexpr uint16_t kWireEnable    = 0x0100;
constexpr uint16_t kLinkCount     = 0x0200;
constexpr uint16_t kEngineCount   = 0x1000;
constexpr uint16_t kVoteCount     = 0x2000;
constexpr uint16_t kReadoutCount  = 0x2100;
constexpr uint16_t kWireRate      = 0x4000;
constexpr uint16_t kSpyData       = 0x8000;

constexpr int kEngineBit = 0;
constexpr int kEthBit    = 4;
constexpr int kEthRxBit  = 5;

// Frame checks and counting in eth_rx take a few cycles after the last byte
constexpr int64_t kIntakePs = 400000;

// A target takes a request whose line is low at its first clock edge after
// its reset ends, 12.5 ns at most after the release (Interface
// Specification, section 2.2). A line that rises within two such cycles
// after the release may go either way and is not checked.
constexpr int64_t kReleaseGuardPs = 25000;

int64_t crossing_of(int64_t time_ps, int64_t origin_ps)
{
    int64_t relative = time_ps - origin_ps;
    return relative >= 0 ? relative / kCrossingPs : -1 - (-relative - 1) / kCrossingPs;
}

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* format, ...)
{
    char buffer[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    return buffer;
}

// ============================================================================
// Domain resets over time
// ============================================================================

class Domains {
public:
    explicit Domains(const std::vector<std::pair<int64_t, uint8_t>>& changes) : changes_(changes) {}

    uint8_t at(int64_t time_ps) const
    {
        uint8_t state = 0x3f;
        for (const auto& change : changes_) {
            if (change.first > time_ps)
                break;
            state = change.second;
        }
        return state;
    }

    // 0 out of reset throughout, 1 in reset throughout, 2 both
    int over(int bit, int64_t from_ps, int64_t to_ps) const
    {
        bool in = (at(from_ps) >> bit) & 1;
        bool out = !in;
        for (const auto& change : changes_)
            if (change.first > from_ps && change.first <= to_ps) {
                in |= (change.second >> bit) & 1;
                out |= !((change.second >> bit) & 1);
            }
        return in && out ? 2 : in ? 1 : 0;
    }

    // Spans in reset of one domain, [assert, release)
    std::vector<std::pair<int64_t, int64_t>> spans(int bit) const
    {
        std::vector<std::pair<int64_t, int64_t>> result;
        bool in = false;
        for (const auto& change : changes_) {
            bool now = (change.second >> bit) & 1;
            if (now && !in)
                result.push_back({change.first, kNever});
            if (!now && in)
                result.back().second = change.first;
            in = now;
        }
        return result;
    }

private:
    const std::vector<std::pair<int64_t, uint8_t>>& changes_;
};

// ============================================================================
// Requests, their frames and their replies
// ============================================================================

struct Exchange {
    size_t request = 0;
    const PhyFrameSent* frame = nullptr;
    dtbx::DecodedFrame intake;
    bool taken = false;
    bool maybe_lost = false;
    const PhyFrameReceived* reply_frame = nullptr;
    dtbx::DecodedFrame reply;
    int64_t from_ps = 0;          // frame end at the pins
    int64_t to_ps = 0;            // reply start at the pins
    std::vector<int64_t> rise_ps; // per operation, rise of its handshake's request line, or -1
};

// Handshake of an operation, which is also its domain's reset bit: 0 for
// the engine, 1 + k for rx k, -1 for a register of the eth domain
int handshake_line(uint16_t address)
{
    dtbx::RegisterInfo info;
    if (!dtbx::register_info(address, info))
        return -1;
    if (info.domain == dtbx::Domain::kEngine)
        return 0;
    if (info.domain == dtbx::Domain::kRx)
        return 1 + info.link;
    return -1;
}

const char* const kLineNames[4] = {"engine", "rx0", "rx1", "rx2"};

struct Transmitted {
    const PhyFrameReceived* frame = nullptr;
    dtbx::DecodedFrame decoded;
};

// Event headers (first word A) and trailers (first word F) of a malformed
// event frame, so a frame that holds parts of two events shows both
std::string event_layout(const std::vector<uint8_t>& bytes)
{
    constexpr size_t kPayload = 8 + 14;
    if (bytes.size() < kPayload + 8 || bytes[kPayload] != dtbx::kEventFrame)
        return "";
    std::string layout = ", event frame with";
    int listed = 0;
    for (size_t offset = kPayload + 4; offset + 8 <= bytes.size() && listed < 8; offset += 4) {
        uint32_t word = (uint32_t(bytes[offset]) << 24) | (uint32_t(bytes[offset + 1]) << 16) |
                        (uint32_t(bytes[offset + 2]) << 8) | uint32_t(bytes[offset + 3]);
        if ((word >> 28) == 0xA || (word >> 28) == 0xF) {
            layout += text(" %s %08x at word %zu;", (word >> 28) == 0xA ? "header" : "trailer", word,
                           (offset - kPayload) / 4);
            ++listed;
        }
    }
    return layout;
}

std::vector<Transmitted> decode_all(const EthRun& run, EthResult& result, const Domains& domains)
{
    std::vector<Transmitted> frames;
    for (const PhyFrameReceived& frame : run.received) {
        Transmitted entry{&frame, dtbx::decode_transmitted(frame.bytes)};
        bool near_reset = domains.over(kEthBit, frame.start_ps - 100000, frame.end_ps + 100000) != 0;
        for (const auto& stop : run.reference_stops)
            near_reset |= frame.start_ps < stop.second && frame.end_ps + 100000 > stop.first;
        if (frame.transmit_error && !near_reset)
            result.fail(text("transmitted frame at %.3f us carries TX_ER", frame.start_ps / 1e6));
        if (entry.decoded.error != dtbx::FrameError::kNone) {
            if (!near_reset)
                result.fail(text("transmitted frame at %.3f us, %zu bytes: error %s%s", frame.start_ps / 1e6,
                                 frame.bytes.size(), dtbx::frame_error_name(entry.decoded.error),
                                 event_layout(frame.bytes).c_str()));
            continue;
        }
        if (frame.gap_bytes >= 0 && frame.gap_bytes < 12 && !near_reset)
            result.fail(text("transmitted frame at %.3f us follows a gap of %lld bytes", frame.start_ps / 1e6,
                             (long long)frame.gap_bytes));
        frames.push_back(entry);
    }
    return frames;
}

std::vector<Exchange> match_requests(const EthContext& context, const std::vector<Transmitted>& transmitted,
                                     const Domains& domains, EthResult& result)
{
    std::vector<Exchange> exchanges;
    for (size_t r = 0; r < context.requests.size(); ++r) {
        const RequestSpec& request = context.requests[r];
        Exchange exchange;
        exchange.request = r;
        if (r >= context.run.request_frame.size() || context.run.request_frame[r] == size_t(-1)) {
            result.fail(text("request %zu was never sent", r));
            continue;
        }
        exchange.frame = &context.run.sent[context.run.request_frame[r]];
        if (exchange.frame->end_ps < 0) {
            result.fail(text("request %zu was not sent before the end of the run", r));
            continue;
        }
        exchange.intake = dtbx::decode_received(exchange.frame->bytes, request.fault == "rx_error");
        exchange.taken = exchange.intake.error == dtbx::FrameError::kNone;
        exchange.from_ps = exchange.frame->end_ps;
        // A frame cut by a reset, or waiting when one comes, may be lost
        exchange.maybe_lost = domains.over(kEthRxBit, exchange.frame->start_ps, exchange.frame->end_ps) != 0 ||
                              domains.over(kEthBit, exchange.frame->start_ps, exchange.frame->end_ps) != 0;
        exchanges.push_back(exchange);
    }
    std::sort(exchanges.begin(), exchanges.end(),
              [](const Exchange& a, const Exchange& b) { return a.frame->start_ps < b.frame->start_ps; });

    // Replies in request order, matched by sequence
    std::vector<bool> used(transmitted.size(), false);
    size_t cursor = 0;
    for (Exchange& exchange : exchanges) {
        if (!exchange.taken)
            continue;
        uint16_t sequence = request_sequence(context.requests[exchange.request], exchange.request);
        for (size_t t = cursor; t < transmitted.size(); ++t) {
            const Transmitted& entry = transmitted[t];
            if (used[t] || entry.decoded.kind != dtbx::kReplyFrame || entry.frame->start_ps < exchange.from_ps)
                continue;
            if (entry.decoded.sequence != sequence)
                continue;
            used[t] = true;
            exchange.reply_frame = entry.frame;
            exchange.reply = entry.decoded;
            exchange.to_ps = entry.frame->start_ps;
            cursor = t + 1;
            break;
        }
        if (!exchange.reply_frame) {
            int64_t limit = exchange.from_ps + 200000000;
            bool reset_after = false;
            for (int bit : {kEthBit, kEthRxBit})
                for (const auto& span : domains.spans(bit))
                    reset_after |= span.first >= exchange.frame->start_ps && span.first < limit;
            exchange.maybe_lost |= reset_after;
        }
    }
    for (size_t t = 0; t < transmitted.size(); ++t)
        if (!used[t] && transmitted[t].decoded.kind == dtbx::kReplyFrame)
            result.fail(text("reply with sequence %u at %.3f us answers no request in order",
                             transmitted[t].decoded.sequence, transmitted[t].frame->start_ps / 1e6));

    // Rises of each handshake's request line, in order, to the operations
    // of the answered requests on that domain. A request's rises lie between
    // its frame end and its reply, and rises before its frame end belong to
    // requests lost to a reset. One rise per operation.
    std::array<size_t, 4> next_rise {};
    for (Exchange& exchange : exchanges) {
        if (!exchange.taken || !exchange.reply_frame)
            continue;
        const std::vector<dtbx::Operation>& operations = context.requests[exchange.request].operations;
        exchange.rise_ps.assign(operations.size(), -1);
        for (size_t line = 0; line < 4; ++line) {
            const std::vector<int64_t>& rises = context.run.handshakes[line];
            while (next_rise[line] < rises.size() && rises[next_rise[line]] < exchange.from_ps)
                ++next_rise[line];
        }
        for (size_t k = 0; k < operations.size(); ++k) {
            int line = handshake_line(operations[k].address);
            if (line < 0)
                continue;
            const std::vector<int64_t>& rises = context.run.handshakes[size_t(line)];
            size_t& next = next_rise[size_t(line)];
            if (next < rises.size() && rises[next] < exchange.to_ps)
                exchange.rise_ps[k] = rises[next++];
            else
                result.fail(text("request %zu op %zu (%04x): no rise of the %s request line before its reply",
                                 exchange.request, k, operations[k].address, kLineNames[line]));
        }
        for (size_t line = 0; line < 4; ++line) {
            const std::vector<int64_t>& rises = context.run.handshakes[line];
            if (next_rise[line] < rises.size() && rises[next_rise[line]] < exchange.to_ps)
                result.fail(text("request %zu: the %s request line rose at %.3f us for none of its operations",
                                 exchange.request, kLineNames[line], rises[next_rise[line]] / 1e6));
        }
    }
    return exchanges;
}

// Domain of a handshake as its target sees the request: 1 when the line
// rose with the domain in reset, so the target never takes it, whenever the
// reset ends (Interface Specification, section 2.2); 0 when the domain is
// out of reset from the guard before the rise to the reply; 2 otherwise
int handshake_state(const Domains& domains, int bit, int64_t rise_ps, int64_t to_ps)
{
    if ((domains.at(rise_ps) >> bit) & 1)
        return 1;
    return domains.over(bit, rise_ps - kReleaseGuardPs, to_ps) == 0 ? 0 : 2;
}

// ============================================================================
// Counters that are read in flight: ETH_COUNT
// ============================================================================

// Each counted item happens somewhere in [low, high]. A read at [from, to]
// after a clear at [cleared_from, cleared_to] returns at least the items
// surely between and at most the items possibly between.
struct Happening {
    int64_t low = 0;
    int64_t high = 0;
    bool certain = true;
};

struct FlightCounter {
    std::vector<Happening> items;
    int64_t cleared_from = -1;
    int64_t cleared_to = -1;

    std::pair<int64_t, int64_t> range(int64_t from_ps, int64_t to_ps) const
    {
        int64_t least = 0, most = 0;
        for (const Happening& item : items) {
            if (item.certain && item.low > cleared_to && item.high < from_ps)
                ++least;
            if (item.high > cleared_from && item.low < to_ps)
                ++most;
        }
        return {least, most};
    }

    void clear(int64_t from_ps, int64_t to_ps)
    {
        cleared_from = from_ps;
        cleared_to = to_ps;
    }
};

// ============================================================================
// Expected replies from the register model
// ============================================================================

enum class Check { kExact, kRange, kEither, kUnchecked };

struct Expectation {
    Check check = Check::kExact;
    dtbx::Operation operation;
    int64_t low = 0;
    int64_t high = 0;
    std::vector<uint32_t> either;
    std::string why;
};

bool is_engine_counter(uint16_t address)
{
    return (address >= kLinkCount && address < kLinkCount + 0x60) ||
           (address >= kEngineCount && address < kEngineCount + 0x20 * dtbx::kGroups) ||
           (address >= kVoteCount && address < kVoteCount + 8) ||
           (address >= kReadoutCount && address < kReadoutCount + 16);
}

}  // namespace

void EthResult::note(const std::string& line)
{
    if (int(lines.size()) < kMaxLines)
        lines.push_back(line);
}

void EthResult::fail(const std::string& line)
{
    ++mismatches;
    note("MISMATCH " + line);
}

// ============================================================================
// Request frames
// ============================================================================

void add_block_read(EthSpec& eth, int64_t crossing, const std::string& what)
{
    std::vector<uint16_t> addresses;
    if (what == "counters") {
        for (int link = 0; link < dtbx::kLinks; ++link)
            for (int m = 0; m < 5; ++m)
                addresses.push_back(uint16_t(kLinkCount + 0x20 * link + 4 * m));
        for (int m = 0; m < 2; ++m)
            addresses.push_back(uint16_t(kVoteCount + 4 * m));
        for (int m = 0; m < 4; ++m)
            addresses.push_back(uint16_t(kReadoutCount + 4 * m));
        for (int m = 0; m < 5; ++m)
            addresses.push_back(uint16_t(kEthCount + 4 * m));
        addresses.push_back(kStatus);
    } else if (what == "engine_counters") {
        for (int group = 0; group < dtbx::kGroups; ++group)
            for (int m = 0; m < 6; ++m)
                addresses.push_back(uint16_t(kEngineCount + 0x20 * group + 4 * m));
    } else if (what == "rates") {
        for (int link = 0; link < dtbx::kLinks; ++link)
            for (int channel = 0; channel < 64; ++channel)
                addresses.push_back(uint16_t(kWireRate + 0x100 * link + 4 * channel));
    } else if (what == "spy") {
        addresses.push_back(kSpyStatus);
        for (int index = 0; index < 1024; ++index)
            addresses.push_back(uint16_t(kSpyData + 4 * index));
    } else {
        for (uint16_t address : {0x0000, 0x0004, 0x000C, 0x0010, 0x0014, 0x0018, 0x001C, 0x0020, 0x0024, 0x0034,
                                 0x0100, 0x0104, 0x0108, 0x010C, 0x0110, 0x0114})
            addresses.push_back(address);
    }
    for (size_t first = 0; first < addresses.size(); first += dtbx::kMaxOperations) {
        RequestSpec request;
        request.crossing = crossing;
        request.chained = first > 0;
        for (size_t k = first; k < addresses.size() && k < first + dtbx::kMaxOperations; ++k) {
            dtbx::Operation operation;
            operation.address = addresses[k];
            request.operations.push_back(operation);
        }
        eth.requests.push_back(request);
    }
}

uint16_t request_sequence(const RequestSpec& request, size_t index)
{
    return uint16_t(request.sequence >= 0 ? request.sequence : int(index));
}

// RX_ER on a byte of the header
int request_error_byte(const RequestSpec& request)
{
    return request.fault == "rx_error" ? request.preamble + 1 + 20 : -1;
}

std::vector<uint8_t> request_bytes(const RequestSpec& request, uint16_t sequence)
{
    std::vector<uint32_t> words = dtbx::request_words(sequence, request.operations);
    dtbx::MacAddress destination = request.broadcast ? dtbx::kBroadcast : dtbx::kBoardAddress;
    if (request.fault == "kind")
        words[0] = (uint32_t(dtbx::kReplyFrame) << 24) | sequence;
    if (request.fault == "count")
        words[1] = uint32_t(dtbx::kMaxOperations + 1) << 24;
    if (request.fault == "address")
        destination[5] ^= 1;
    std::vector<uint8_t> bytes = dtbx::ethernet_frame(destination, request.source, words, request.preamble);
    size_t body = size_t(request.preamble) + 1;
    if (request.fault == "ethertype") {
        bytes[body + 13] ^= 1;
        uint32_t crc = dtbx::crc32(bytes.data() + body, bytes.size() - body - 4);
        for (int k = 0; k < 4; ++k)
            bytes[bytes.size() - 4 + size_t(k)] = uint8_t(crc >> (8 * k));
    }
    if (request.fault == "crc")
        bytes.back() ^= 0x80;
    return bytes;
}

// ============================================================================
// Model inputs from the run
// ============================================================================

std::string eth_model_inputs(const EthContext& context, const EthSpec& spec, dtbx::DesignConfig& config,
                             std::vector<std::string>& notes)
{
    EthResult scratch;
    Domains domains(context.run.domains);
    std::vector<Transmitted> transmitted = decode_all(context.run, scratch, domains);
    std::vector<Exchange> exchanges = match_requests(context, transmitted, domains, scratch);
    int64_t origin = context.origin_ps;

    // eth reset spans as engine cycles
    for (const auto& span : domains.spans(kEthBit)) {
        if (span.first < origin)
            continue;
        dtbx::ResetSpan reset;
        reset.first = (span.first - origin) / kEnginePs;
        reset.end = span.second == kNever ? 2 * context.crossings : (span.second - origin) / kEnginePs + 1;
        config.eth_resets.push_back(reset);
    }

    // timed register writes
    std::array<uint64_t, dtbx::kLinks> enables = config.wire_enable;
    size_t inject = 0;
    for (const Exchange& exchange : exchanges) {
        if (!exchange.taken || !exchange.reply_frame)
            continue;
        const RequestSpec& request = context.requests[exchange.request];
        int64_t low = crossing_of(exchange.from_ps, origin);
        int64_t high = crossing_of(exchange.to_ps, origin) + 1;
        for (size_t k = 0; k < request.operations.size(); ++k) {
            const dtbx::Operation& operation = request.operations[k];
            if (!operation.write)
                continue;
            int64_t rise = k < exchange.rise_ps.size() ? exchange.rise_ps[k] : -1;
            int engine = rise >= 0 ? handshake_state(domains, kEngineBit, rise, exchange.to_ps)
                                   : domains.over(kEngineBit, exchange.from_ps, exchange.to_ps);
            uint16_t address = operation.address;
            bool engine_register = address == kAcceptLatency || address == kWindow || address == kEccInject ||
                                   (address >= kWireEnable && address < kWireEnable + 24);
            if (address == kSoftReset)
                return "SOFT_RESET writes are not supported by the testbench, use the reset directive";
            if (!engine_register && address != kRateGate)
                continue;
            if (engine_register && engine == 2)
                return text("write of %04x between %lld and %lld meets an engine reset", address, (long long)low,
                            (long long)high);
            if (engine_register && engine == 1)
                continue;

            dtbx::RegisterWrite write;
            write.address = address;
            write.data = operation.data;
            write.crossing = high;
            if (address == kEccInject) {
                if (inject < context.run.inject.size()) {
                    int64_t cycle = context.run.inject[inject++].first;
                    write.crossing = (cycle + 1) / 2;
                    notes.push_back(text("ECC_INJECT %x seen in engine cycle %lld, applies from crossing %lld",
                                         operation.data & 3, (long long)cycle, (long long)write.crossing));
                } else {
                    return text("ECC_INJECT write between crossings %lld and %lld reached no inject pulse",
                                (long long)low, (long long)high);
                }
            } else if (address == kAcceptLatency || address == kWindow) {
                for (int64_t k = std::max<int64_t>(0, low - 3); k <= high + 3 && k < context.crossings; ++k)
                    if (context.timing[size_t(k)] & 4)
                        return text("write of %04x between crossings %lld and %lld meets the accept word %lld",
                                    address, (long long)low, (long long)high, (long long)k);
            } else if (address == kRateGate) {
                for (int link = 0; link < dtbx::kLinks; ++link)
                    for (int64_t f = std::max<int64_t>(0, low - 16); f <= high + 16 && f < context.crossings; ++f)
                        if (context.frames[size_t(link)][size_t(f)].orbit)
                            return text("RATE_GATE write between crossings %lld and %lld meets orbit frame %lld",
                                        (long long)low, (long long)high, (long long)f);
            } else {
                int index = (address - kWireEnable) / 4;
                int link = index / 2;
                uint64_t value = uint64_t(operation.data) << (index % 2 ? 32 : 0);
                uint64_t mask = index % 2 ? 0xffffffff00000000ull : 0xffffffffull;
                uint64_t changed = (enables[size_t(link)] ^ value) & mask;
                enables[size_t(link)] = (enables[size_t(link)] & ~mask) | value;
                for (int64_t f = std::max<int64_t>(0, low - 12); f <= high - 8 && f < context.crossings; ++f) {
                    const dtbx::Frame& frame = context.frames[size_t(link)][size_t(f)];
                    if (frame.valid && ((changed >> ((frame.hit >> 18) & 63)) & 1))
                        return text("WIRE_ENABLE write between crossings %lld and %lld meets a hit in frame %lld",
                                    (long long)low, (long long)high, (long long)f);
                }
            }
            config.writes.push_back(write);
        }
    }

    if (spec.drain_schedule) {
        config.drain = dtbx::DrainMode::kSchedule;
        config.drain_cycles = context.run.word_read;
        notes.push_back(text("derandomizer drain taken from the design: %zu words", context.run.word_read.size()));
    }
    return "";
}

// ============================================================================
// Comparison
// ============================================================================

EthResult eth_compare(const EthContext& context, const EthSpec& spec, const dtbx::DesignConfig& config,
                      const std::vector<const dtbx::Output*>& outputs, const std::vector<int64_t>& starts)
{
    EthResult result;
    Domains domains(context.run.domains);
    int64_t origin = context.origin_ps;
    const dtbx::Output& last = *outputs.back();

    result.note(text("RGMII receive clock: %lld edges, phase %.3f to %.3f ns against the nominal edge",
                     (long long)context.run.receive_edges, context.run.receive_phase_min_ps / 1000.0,
                     context.run.receive_phase_max_ps / 1000.0));
    for (int64_t time : context.run.txc_period_errors)
        if (domains.over(kEthBit, time - 20000, time) == 0)
            result.fail(text("eth_txc period wrong at %.3f us", time / 1e6));

    std::vector<Transmitted> transmitted = decode_all(context.run, result, domains);
    std::vector<Exchange> exchanges = match_requests(context, transmitted, domains, result);

    // ------------------------------------------------------------------------
    // Counters that move while they are read
    // ------------------------------------------------------------------------

    std::array<FlightCounter, 5> eth_counts;
    for (const PhyFrameSent& frame : context.run.sent) {
        if (frame.end_ps < 0)
            continue;
        bool error_byte = frame.error_byte >= 0;
        dtbx::DecodedFrame intake = dtbx::decode_received(frame.bytes, error_byte);
        bool cut = domains.over(kEthRxBit, frame.start_ps, frame.end_ps + kIntakePs) != 0 ||
                   domains.over(kEthBit, frame.start_ps, frame.end_ps + kIntakePs) != 0;
        // the part of a cut frame after the reset may count as discarded
        Happening item{frame.end_ps, frame.end_ps + kIntakePs, !cut};
        eth_counts[intake.error == dtbx::FrameError::kNone ? 0 : 1].items.push_back(item);
        if (cut && intake.error == dtbx::FrameError::kNone)
            eth_counts[1].items.push_back(item);
    }
    for (const Transmitted& entry : transmitted) {
        int m = entry.decoded.kind == dtbx::kReplyFrame ? 3 : 4;
        eth_counts[size_t(m)].items.push_back({entry.frame->start_ps - kIntakePs, entry.frame->end_ps, true});
    }
    for (const auto& span : domains.spans(kEthBit))
        for (FlightCounter& counter : eth_counts)
            counter.clear(span.first, span.second);

    // ------------------------------------------------------------------------
    // Register model, one operation after another in time order
    // ------------------------------------------------------------------------

    dtbx::DesignConfig base = config;
    base.writes.clear();
    dtbx::RegisterFile registers(last, base);
    for (int index = 0; index < 1024; ++index)
        registers.phy_registers[size_t(index)] = PhyModel::initial_register(index);
    int64_t mdio_end_ps = -1;
    int64_t quiet_ps = spec.quiet_from >= 0 ? origin + (spec.quiet_from + 200) * kCrossingPs : kNever;
    std::set<uint16_t> dirty;
    std::vector<std::pair<int64_t, int64_t>> eth_resets = domains.spans(kEthBit);
    std::vector<std::pair<int64_t, int64_t>> engine_resets = domains.spans(kEngineBit);
    size_t eth_reset_next = 0, engine_reset_next = 0;
    dtbx::SpyCapture spy;
    int64_t spy_arm_ps = -1;
    long masked_rates = 0;

    // the first reset of every domain is the start-up one
    while (eth_reset_next < eth_resets.size() && eth_resets[eth_reset_next].first <= origin)
        ++eth_reset_next;
    while (engine_reset_next < engine_resets.size() && engine_resets[engine_reset_next].first <= origin)
        ++engine_reset_next;

    // engine resets that began before a time return the engine registers to
    // their reset values
    auto apply_engine_resets = [&](int64_t time_ps) {
        while (engine_reset_next < engine_resets.size() && engine_resets[engine_reset_next].first < time_ps) {
            registers.engine_available = true;
            for (uint16_t address = kWireEnable; address < kWireEnable + 24; address += 4)
                registers.execute(dtbx::Operation{true, address, 0xffffffffu, 0});
            registers.execute(dtbx::Operation{true, kAcceptLatency, 500, 0});
            registers.execute(dtbx::Operation{true, kWindow, 16, 0});
            ++engine_reset_next;
        }
    };

    // frame time at the spy, link frames 1.5 crossings after their period
    auto spy_frame_ps = [&](int64_t index) {
        return origin + index * kCrossingPs + (spy.source < dtbx::kLinks ? 3 * kCrossingPs / 2 : 0);
    };

    for (Exchange& exchange : exchanges) {
        ++result.requests;
        const RequestSpec& request = context.requests[exchange.request];
        if (!exchange.taken) {
            if (exchange.reply_frame)
                result.fail(text("request %zu with fault %s was answered", exchange.request, request.fault.c_str()));
            continue;
        }
        if (!exchange.reply_frame) {
            if (!exchange.maybe_lost)
                result.fail(text("request %zu (sequence %u, sent at %.3f us) has no reply", exchange.request,
                                 request_sequence(request, exchange.request), exchange.frame->start_ps / 1e6));
            else
                result.note(text("request %zu lost to a reset, no reply", exchange.request));
            // its counter reads may have been applied and cleared
            for (const dtbx::Operation& operation : request.operations)
                if (!operation.write)
                    dirty.insert(operation.address);
            continue;
        }
        ++result.replies;

        // resets of eth and engine that came before this request
        while (eth_reset_next < eth_resets.size() && eth_resets[eth_reset_next].first < exchange.from_ps) {
            // SPY_CONTROL and SPY_START clear, the capture is kept
            registers.eth_reset();
            ++eth_reset_next;
        }
        apply_engine_resets(exchange.from_ps);

        int engine = domains.over(kEngineBit, exchange.from_ps, exchange.to_ps);
        std::array<int, dtbx::kLinks> rx {};
        for (int link = 0; link < dtbx::kLinks; ++link)
            rx[size_t(link)] = domains.over(1 + link, exchange.from_ps, exchange.to_ps);
        bool quiet = exchange.from_ps >= quiet_ps;
        int64_t from = exchange.from_ps, to = exchange.to_ps;
        int64_t low_crossing = crossing_of(from, origin);
        int64_t high_crossing = crossing_of(to, origin) + 1;

        std::vector<Expectation> expected;
        for (size_t k = 0; k < request.operations.size(); ++k) {
            const dtbx::Operation& operation = request.operations[k];
            Expectation expectation;
            dtbx::RegisterInfo info;
            bool known = dtbx::register_info(operation.address, info);
            int availability = !known ? 0
                               : info.domain == dtbx::Domain::kEngine ? engine
                               : info.domain == dtbx::Domain::kRx     ? rx[size_t(info.link)]
                                                                      : 0;
            // an operation of the engine or rx domains follows its own
            // handshake: raised in reset it times out and is never applied
            int line = handshake_line(operation.address);
            int64_t rise = k < exchange.rise_ps.size() ? exchange.rise_ps[k] : -1;
            if (line >= 0 && rise >= 0) {
                availability = handshake_state(domains, line, rise, to);
                apply_engine_resets(rise);
                if (availability == 1 && domains.over(line, rise, to) == 2)
                    ++result.raised_in_reset;
            }
            registers.engine_available = info.domain != dtbx::Domain::kEngine || availability == 0;
            for (int link = 0; link < dtbx::kLinks; ++link)
                registers.rx_available[size_t(link)] =
                    info.domain != dtbx::Domain::kRx || info.link != link || availability == 0;
            if (availability == 2) {
                // the domain entered reset during the handshake, or left it
                // just before the line rose
                expectation.operation = registers.execute(operation);
                expectation.check = Check::kUnchecked;
                expectation.why = "domain reset during the handshake";
                expected.push_back(expectation);
                continue;
            }
            expectation.operation = registers.execute(operation);
            uint16_t address = operation.address;
            bool timed_out = expectation.operation.status == dtbx::kStatusTimeout;

            if (timed_out || !known || operation.write) {
                // exact
            } else if (is_engine_counter(address)) {
                if (!quiet || dirty.count(address)) {
                    expectation.check = Check::kUnchecked;
                    expectation.why = "counter read before the quiet end, or by a request lost to a reset";
                    dirty.insert(address);
                }
            } else if (address == kStatus) {
                if (!quiet) {
                    expectation.check = Check::kUnchecked;
                    expectation.why = "STATUS before the quiet end";
                }
            } else if (address >= kEthCount && address < kEthCount + 20) {
                FlightCounter& counter = eth_counts[size_t((address - kEthCount) / 4)];
                auto range = counter.range(from, to);
                counter.clear(from, to);
                expectation.check = Check::kRange;
                expectation.low = range.first;
                expectation.high = range.second;
            } else if (address >= kWireRate && address < kWireRate + 0x300) {
                // the last gate closed before the read, or one closing during it
                int link = (address - kWireRate) / 0x100;
                int channel = (address & 0xff) / 4;
                // rx resets that ended before the read was raised
                int64_t raised = rise >= 0 ? rise : from;
                int64_t rx_reset = -1;
                for (const auto& span : domains.spans(1 + link))
                    if (span.first > origin && span.second < raised)
                        rx_reset = crossing_of(span.second, origin);
                std::vector<uint32_t> values;
                bool closed = false;
                for (const dtbx::RateGate& gate : last.rates) {
                    if (gate.link != link || gate.end_frame <= rx_reset)
                        continue;
                    if (gate.end_frame + 4 <= low_crossing) {
                        values.assign(1, gate.counts[size_t(channel)]);
                        closed = true;
                    } else if (gate.end_frame - 2 <= high_crossing) {
                        values.push_back(gate.counts[size_t(channel)]);
                    }
                }
                if (!closed)
                    values.insert(values.begin(), 0u);
                expectation.check = Check::kEither;
                expectation.either = values;
                uint32_t enable = registers.peek(uint16_t(kWireEnable + 8 * link + (channel >= 32 ? 4 : 0)));
                if (!((enable >> (channel % 32)) & 1) && values.back() != 0)
                    ++masked_rates;
            } else if (address == kSpyStatus || address >= kSpyData) {
                if (spy_arm_ps < 0) {
                    if (address == kSpyStatus)
                        expectation.operation.data = 0;
                } else if (address == kSpyStatus) {
                    expectation.check = Check::kEither;
                    int64_t first_ps = spy.first < 0 ? kNever : spy_frame_ps(spy.first);
                    int64_t last_ps = spy.first < 0 ? kNever : spy_frame_ps(spy.first + 1023);
                    auto state_at = [&](int64_t time) -> uint32_t {
                        return time < first_ps ? 1 : time < last_ps ? 2 : 4;
                    };
                    for (int64_t time : {from - 4 * kCrossingPs, to + 4 * kCrossingPs})
                        if (std::find(expectation.either.begin(), expectation.either.end(), state_at(time)) ==
                            expectation.either.end())
                            expectation.either.push_back(state_at(time));
                    if (expectation.either.size() == 2 && expectation.either[0] == 1 && expectation.either[1] == 4)
                        expectation.either.insert(expectation.either.begin() + 1, 2);
                } else {
                    int index = (address - kSpyData) / 4;
                    bool done = spy.first >= 0 && spy_frame_ps(spy.first + 1023) + 4 * kCrossingPs < from;
                    if (!done || index >= spy.captured || !spy.known[size_t(index)]) {
                        expectation.check = Check::kUnchecked;
                        expectation.why = done ? "spy word unknown to the model" : "spy read before the capture ends";
                    } else {
                        expectation.operation.data = spy.words[size_t(index)];
                    }
                }
            } else if (address == kMdioStatus && from < mdio_end_ps) {
                expectation.check = Check::kUnchecked;
                expectation.why = "MDIO_STATUS read while a transaction may run";
            }

            // a management frame of 64 bits at 2.5 MHz ends within 30 us
            if (operation.write && address == kMdioCommand && expectation.operation.status == dtbx::kStatusOk)
                mdio_end_ps = to + 30000000;

            // an arm write starts the model's capture from the request time
            if (operation.write && address == kSpyControl && (operation.data & 4) &&
                expectation.operation.status == dtbx::kStatusOk) {
                spy = dtbx::spy_capture(context.frames, last, int(operation.data & 3), registers.peek(kSpyStart),
                                        low_crossing);
                registers.spy = spy;
                spy_arm_ps = from;
                if (spy.first >= 0 && spy.first <= high_crossing + 4)
                    result.fail(text("spy start frame %lld lies within the arm write (crossings %lld to %lld)",
                                     (long long)spy.first, (long long)low_crossing, (long long)high_crossing));
                result.note(text("spy armed between crossings %lld and %lld: source %d, first frame %lld, %d frames",
                                 (long long)low_crossing, (long long)high_crossing, spy.source, (long long)spy.first,
                                 spy.captured));
            }
            expected.push_back(expectation);
        }

        // compare with the reply
        const std::vector<dtbx::Operation>& got = exchange.reply.operations;
        if (got.size() != expected.size()) {
            result.fail(text("request %zu: reply has %zu operations, expected %zu", exchange.request, got.size(),
                             expected.size()));
            continue;
        }
        int reported = 0;
        for (size_t k = 0; k < got.size(); ++k) {
            const Expectation& want = expected[k];
            const dtbx::Operation& reply = got[k];
            bool same_head = reply.write == want.operation.write && reply.address == want.operation.address;
            bool ok = same_head;
            switch (want.check) {
            case Check::kExact:
                ok &= reply.status == want.operation.status && reply.data == want.operation.data;
                break;
            case Check::kRange:
                ok &= reply.status == dtbx::kStatusOk && int64_t(reply.data) >= want.low &&
                      int64_t(reply.data) <= want.high;
                break;
            case Check::kEither:
                ok &= reply.status == dtbx::kStatusOk &&
                      std::find(want.either.begin(), want.either.end(), reply.data) != want.either.end();
                break;
            case Check::kUnchecked:
                ++result.operations_unchecked;
                ++result.unchecked[want.why];
                continue;
            }
            ++result.operations_checked;
            if (ok)
                continue;
            std::string wanted;
            if (want.check == Check::kExact)
                wanted = text("status %d data %08x", want.operation.status, want.operation.data);
            else if (want.check == Check::kRange)
                wanted = text("status 0 data %lld to %lld", (long long)want.low, (long long)want.high);
            else {
                wanted = "status 0 data";
                for (uint32_t value : want.either)
                    wanted += text(" %08x", value);
            }
            if (++reported <= 4)
                result.fail(text("request %zu op %zu %s %04x (%.3f to %.3f us): got status %d data %08x, expected %s",
                                 exchange.request, k, reply.write ? "write" : "read", reply.address, from / 1e6,
                                 to / 1e6, reply.status, reply.data, wanted.c_str()));
            else
                ++result.mismatches;
        }
    }

    if (masked_rates > 0)
        result.note(text("WIRE_RATE reads of masked wires with a count in the model: %ld", masked_rates));

    // management frames at the PHY, and its table against the model's
    for (const std::string& error : context.run.mdio_errors)
        result.fail("MDIO " + error);
    long table_errors = 0;
    for (int index = 0; index < 1024; ++index)
        if (context.run.mdio_registers[size_t(index)] != registers.phy_registers[size_t(index)] && ++table_errors <= 2)
            result.fail(text("PHY register %d.%d holds %04x, the model %04x", index / 32, index % 32,
                             context.run.mdio_registers[size_t(index)], registers.phy_registers[size_t(index)]));
    if (context.run.mdio_reads + context.run.mdio_writes > 0)
        result.note(text("MDIO: %ld reads and %ld writes at the PHY", context.run.mdio_reads, context.run.mdio_writes));

    // ------------------------------------------------------------------------
    // Events, word for word and in order
    // ------------------------------------------------------------------------

    // Each model run gives the events from its start period on. Events that
    // an engine reset cuts, or that leave after the end, may be missing.
    // A model run after an engine reset numbers its frames from 0, while
    // the eth domain goes on from the event frames sent before the restart,
    // up to the next eth reset.
    struct Wanted {
        const dtbx::Event* event;
        bool optional;
        int sequence;
    };
    std::vector<Wanted> wanted;
    int64_t end_cycle = 2 * context.crossings;
    std::vector<std::pair<int64_t, int64_t>> eth_spans = domains.spans(kEthBit);
    for (size_t r = 0; r < outputs.size(); ++r) {
        int64_t begin = starts[r];
        int64_t finish = r + 1 < starts.size() ? starts[r + 1] : context.crossings;
        int64_t begin_ps = origin + begin * kCrossingPs;
        int offset = 0;
        int64_t offset_end_ps = kNever;
        if (r > 0) {
            int64_t since_ps = -1;
            for (const auto& span : eth_spans) {
                if (span.first > origin && span.first < begin_ps)
                    since_ps = span.first;
                if (span.first >= begin_ps)
                    offset_end_ps = std::min(offset_end_ps, span.first);
            }
            for (const Transmitted& entry : transmitted)
                offset += entry.decoded.kind == dtbx::kEventFrame && entry.frame->start_ps > since_ps &&
                          entry.frame->start_ps < begin_ps;
        }
        for (const dtbx::Event& event : outputs[r]->events) {
            if (event.accept < begin || event.accept >= finish || event.sequence < 0)
                continue;
            bool cut = r + 1 < starts.size() && event.written + 2400 > 2 * (finish - 3);
            bool late = event.written + 2 * 400 > end_cycle;
            bool before_eth_reset = origin + event.written * kEnginePs < offset_end_ps;
            wanted.push_back({&event, cut || late, (event.sequence + (before_eth_reset ? offset : 0)) & 0xffff});
        }
    }
    std::vector<const Transmitted*> events;
    for (const Transmitted& entry : transmitted)
        if (entry.decoded.kind == dtbx::kEventFrame)
            events.push_back(&entry);

    size_t next = 0;
    int reported = 0;
    std::set<dtbx::MacAddress> sources {dtbx::kBroadcast};
    for (const Transmitted* entry : events) {
        size_t found = next;
        // an optional event is skipped when its number and sequence differ
        auto same_event = [&](const dtbx::Event& event) {
            return !entry->decoded.event.empty() && !event.words.empty() &&
                   entry->decoded.event[0] == event.words[0];
        };
        while (found < wanted.size() && wanted[found].optional &&
               !(same_event(*wanted[found].event) && int(entry->decoded.sequence) == wanted[found].sequence))
            ++found;
        if (found >= wanted.size()) {
            result.fail(text("event frame at %.3f us (sequence %u, header %08x) is not expected",
                             entry->frame->start_ps / 1e6, entry->decoded.sequence,
                             entry->decoded.event.empty() ? 0u : entry->decoded.event[0]));
            continue;
        }
        const dtbx::Event& want = *wanted[found].event;
        next = found + 1;
        if (++result.events_compared <= 6 && want.words.size() > 2)
            result.note(text("event of accept %lld: %u hits, %u primitives, flags %02x", (long long)want.accept,
                             (want.words[2] >> 16) & 255, (want.words[2] >> 8) & 255, want.words[2] & 255));
        int want_sequence = wanted[found].sequence;
        bool same = entry->decoded.event == want.words && int(entry->decoded.sequence) == want_sequence;
        if (!same && ++reported <= 4) {
            std::string detail;
            size_t words = std::max(want.words.size(), entry->decoded.event.size());
            for (size_t k = 0; k < words && detail.size() < 160; ++k) {
                uint32_t a = k < want.words.size() ? want.words[k] : 0;
                uint32_t b = k < entry->decoded.event.size() ? entry->decoded.event[k] : 0;
                if (a != b)
                    detail += text(" word %zu %08x for %08x;", k, b, a);
            }
            result.fail(text("event of accept %lld (number %u): sequence %u for %d, %zu words for %zu:%s",
                             (long long)want.accept, want.number, entry->decoded.sequence, want_sequence,
                             entry->decoded.event.size(), want.words.size(), detail.c_str()));
        } else if (!same) {
            ++result.mismatches;
        }

        // destination: broadcast, or the source of a request taken before
        for (const Exchange& exchange : exchanges)
            if (exchange.taken && exchange.frame->end_ps < entry->frame->start_ps)
                sources.insert(context.requests[exchange.request].source);
        if (!sources.count(entry->decoded.destination))
            result.fail(text("event frame at %.3f us for a destination that sent no request",
                             entry->frame->start_ps / 1e6));
    }
    for (size_t k = next; k < wanted.size(); ++k) {
        if (wanted[k].optional) {
            ++result.events_pending;
            continue;
        }
        if (++reported <= 4)
            result.fail(text("event of accept %lld (number %u, sequence %d) was not sent", (long long)wanted[k].event->accept,
                             wanted[k].event->number, wanted[k].sequence));
        else
            ++result.mismatches;
    }
    // event data rate at the pins over the span of the event frames
    if (!events.empty()) {
        int64_t bytes = 0;
        for (const Transmitted* entry : events)
            bytes += int64_t(entry->decoded.event.size()) * 4;
        double span_us = (events.back()->frame->end_ps - events.front()->frame->start_ps) / 1e6;
        double rate = events.size() > 1 ? double(events.size() - 1) / span_us * 1e3 : 0.0;
        result.note(text("event frames: %zu, %.1f event bytes each on average, %.1f kHz over %.1f us, %.2f MB/s of "
                         "event data",
                         events.size(), double(bytes) / double(events.size()), rate, span_us,
                         span_us > 0 ? double(bytes) * double(events.size() - 1) / double(events.size()) / span_us
                                     : 0.0));
    }
    long short_events = 0, dropped = long(last.dropped_accepts.size());
    for (const auto& entry : wanted)
        short_events += entry.event->truncated;
    result.note(text("events: %ld compared word for word, %ld not yet sent at the end, model %zu expected (%ld short, "
                     "%ld accepts dropped)",
                     result.events_compared, result.events_pending, wanted.size(), short_events, dropped));
    result.note(text("requests: %ld, %ld replies, %ld operations checked, %ld not checked", result.requests,
                     result.replies, result.operations_checked, result.operations_unchecked));
    result.note(text("operations raised while their domain was in reset and answered after it ended: %ld",
                     result.raised_in_reset));
    for (const auto& reason : result.unchecked)
        result.note(text("not checked: %ld, %s", reason.second, reason.first.c_str()));
    return result;
}

}  // namespace tb
