// ============================================================================
// eth_tb.cpp  Ethernet unit testbench at the RGMII pins
// ============================================================================

#include "Veth_tb_top.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

// ============================================================================
// Figures from the interface specification
// ============================================================================

static const uint8_t BOARD_MAC[6] = {0x02, 0x44, 0x54, 0x42, 0x58, 0x00};
static const uint8_t BROADCAST[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
static const uint16_t ETHERTYPE   = 0x88B5;
static const int MIN_BODY         = 60;    // bytes before the FCS
static const int MIN_GAP          = 12;    // idle bytes between frames
static const int MDC_DIVIDER      = 50;    // eth cycles per eth_mdc period

// eth_rx FIFO: 512 entries and the two its read side holds, and the entries
// of a request of n operations (interface specification, section 2.1)
static const int FIFO_ENTRIES = 514;
static int request_entries(int operations) { return 2 * operations + 4; }

// Clocks in picoseconds. eth_rxc runs 500 ppm fast, so its phase against
// the eth clock turns once every 2,000 cycles.
static const uint64_t ETH_HALF = 4000;
static const double RX_HALF    = 3998.0;

// ============================================================================
// Reference CRC-32 (IEEE 802.3), written from the polynomial
// ============================================================================

static uint32_t crc32_reference(const uint8_t* bytes, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= bytes[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

// ============================================================================
// Stimulus and expectations
// ============================================================================

struct Symbol {
    uint8_t data;
    bool valid;
    bool error;
};

struct Operation {
    bool write;
    uint16_t address;
    uint32_t data;
};

enum Fate { TAKEN, DISCARDED, LOST, UNCOUNTED };

struct Request {
    int id = 0;
    uint8_t source[6] = {0};
    uint16_t sequence = 0;
    std::vector<Operation> operations;
    int delay_min = 1;
    int delay_max = 8;
    // results from the bus
    std::vector<uint32_t> result;
    std::vector<int> status;
    size_t done = 0;
};

struct FrameOptions {
    int preamble = 7;
    bool delimiter = true;
    const uint8_t* destination = BOARD_MAC;
    uint16_t ethertype = ETHERTYPE;
    uint8_t kind = 1;
    int count = -1;            // count field, -1 for the real count
    int operations_sent = -1;  // operations in the frame, -1 for all
    bool pad = true;
    int trailing = 0;          // extra bytes after the operations
    bool bad_crc = false;
    int cut_after = -1;        // body bytes kept, FCS included
    int error_at = -1;         // body byte with RX_ER
};

struct ExpectedFrame {
    uint8_t destination[6];
    std::vector<uint32_t> words;
    uint64_t ready_cycle = 0;
    int request_id = -1;
};

// ============================================================================
// Bench
// ============================================================================

struct Bench {
    std::unique_ptr<Veth_tb_top> top;
    std::mt19937 random;

    // time
    uint64_t eth_time = 0;       // next eth event, every half of a half period
    int eth_step = 0;            // 0 rise, 1 after rise, 2 fall, 3 after fall
    double rx_time = 0;          // next rx event
    int rx_step = 0;
    uint64_t now = 0;
    uint64_t eth_cycle = 0;
    uint64_t rx_cycle = 0;

    // receive stream
    std::deque<Symbol> rx_queue;
    Symbol rx_current = {0, false, false};

    // resets
    bool eth_reset = false, rx_reset = false;
    int eth_reset_hold = 0, rx_reset_hold = 0;
    int eth_reset_edges = 0;
    std::vector<Symbol> after_eth_reset, after_rx_reset;
    std::vector<std::function<void()>> after_eth_reset_expect, after_rx_reset_expect;
    uint64_t eth_reset_end_cycle = 0;

    // errors of the running case
    int errors = 0;
    std::string case_name;

    // register bus responder
    std::deque<std::shared_ptr<Request>> executing;
    std::map<uint16_t, uint32_t> registers;
    bool outstanding = false;
    int countdown = 0;
    bool held_write = false;
    uint16_t held_address = 0;
    uint32_t held_wdata = 0;
    uint32_t pending_rdata = 0;
    int pending_status = 0;
    uint64_t bus_operations = 0;

    // event source (readout side)
    bool events_on = false;
    bool events_gaps = false;
    bool events_closed = false;
    std::vector<uint32_t> event_words;
    size_t event_index = 0;
    bool event_valid_driven = false;
    bool ready_before_edge = false;
    uint32_t event_serial = 0;

    // expectations at the transmit pins
    std::deque<ExpectedFrame> replies;
    std::deque<ExpectedFrame> events;
    uint16_t event_sequence = 0;
    struct Taken { uint64_t cycle; uint8_t source[6]; };
    std::vector<Taken> taken_history;
    uint64_t replies_seen = 0, events_seen = 0;
    uint64_t replies_total = 0, events_total = 0, mdio_total = 0;

    // transmit monitor
    bool tx_in_frame = false;
    bool tx_cut = false;
    std::vector<uint8_t> tx_bytes;
    uint8_t tx_low = 0;
    bool tx_enable_rise = false;
    bool tx_clock_rise = false;
    int tx_idle = 1000;
    uint64_t tx_frame_start = 0;

    // outcome pulses and their expected counts
    int pulses[5] = {0};
    int expected[5] = {0};

    // MDIO
    int mdc_previous = 0;
    uint64_t mdc_edge_cycle = 0;
    int mdc_bit = -1;
    uint64_t mdio_bits = 0;
    bool phy_drive = false, phy_out = true;
    bool phy_drive_previous = false;
    int phy_change_at = -1;
    bool phy_next_drive = false, phy_next_out = true;
    bool phy_reading = false;
    uint16_t phy_read_value = 0;
    std::map<int, uint16_t> phy_registers;
    int line_previous = 1;
    uint64_t last_fall_cycle = 0;
    bool master_may_change = false;

    Bench(uint32_t seed) : top(new Veth_tb_top), random(seed) {
        top->eth_clk = 0;
        top->eth_rx_clk = 0;
        top->eth_rst = 1;
        top->eth_rx_rst = 1;
        top->eth_rx_ctl = 0;
        top->eth_rxd = 0;
        top->phy_drive = 0;
        top->phy_out = 1;
        top->bus_done = 0;
        top->event_valid = 0;
        top->event_open = 0;
        top->mdio_start = 0;
        top->eval();
    }

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
        errors++;
        if (errors > 20)
            return;
        va_list args;
        va_start(args, format);
        std::printf("  [%s] eth cycle %llu: ", case_name.c_str(), (unsigned long long)eth_cycle);
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }

    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    void step() {
        if ((double)eth_time <= rx_time) {
            now = eth_time;
            eth_event();
            eth_step = (eth_step + 1) % 4;
            eth_time += ETH_HALF / 2;
        } else {
            now = (uint64_t)rx_time;
            rx_event();
            rx_step = (rx_step + 1) % 4;
            rx_time += RX_HALF / 2;
        }
    }

    void run(uint64_t cycles) {
        uint64_t end = eth_cycle + cycles;
        while (eth_cycle < end)
            step();
    }

    bool run_until(std::function<bool()> done, uint64_t timeout, const char* what) {
        uint64_t end = eth_cycle + timeout;
        while (!done()) {
            if (eth_cycle >= end) {
                fail("time-out waiting for %s", what);
                return false;
            }
            step();
        }
        return true;
    }

    void eth_event() {
        switch (eth_step) {
        case 0:
            top->eth_clk = 1;
            top->eval();
            eth_cycle++;
            on_eth_rise();
            top->eval();
            break;
        case 1:
            sample_tx_rise();
            break;
        case 2:
            top->eth_clk = 0;
            top->eval();
            break;
        default:
            sample_tx_fall();
            break;
        }
    }

    void rx_event() {
        switch (rx_step) {
        case 0:
            top->eth_rx_clk = 1;
            top->eval();
            rx_cycle++;
            on_rx_rise();
            top->eval();
            break;
        case 1:
            // Second nibble of the symbol, centred on the falling edge
            top->eth_rxd = rx_current.data >> 4;
            top->eth_rx_ctl = rx_current.valid ^ rx_current.error;
            top->eval();
            break;
        case 2:
            top->eth_rx_clk = 0;
            top->eval();
            break;
        default:
            if (rx_queue.empty())
                rx_current = {0, false, false};
            else {
                rx_current = rx_queue.front();
                rx_queue.pop_front();
            }
            top->eth_rxd = rx_current.data & 0xF;
            top->eth_rx_ctl = rx_current.valid;
            top->eval();
            break;
        }
    }

    // ------------------------------------------------------------------------
    // Resets: asserted between edges, released after an edge of their clock
    // ------------------------------------------------------------------------

    void assert_eth_reset(int cycles) {
        eth_reset = true;
        eth_reset_hold = cycles;
        eth_reset_edges = 0;
        top->eth_rst = 1;
        top->eval();
        if (tx_in_frame)
            tx_cut = true;
        executing.clear();
        replies.clear();
        events.clear();
        event_words.clear();
        event_index = 0;
        event_valid_driven = false;
        top->event_valid = 0;
        outstanding = false;
        top->bus_done = 0;
        event_sequence = 0;
        taken_history.clear();
        phy_reading = false;
        phy_drive = false;
        phy_change_at = -1;
        top->phy_drive = 0;
        top->eval();
    }

    void assert_rx_reset(int cycles) {
        rx_reset = true;
        rx_reset_hold = cycles;
        top->eth_rx_rst = 1;
        top->eval();
    }

    void on_rx_rise() {
        if (rx_reset && --rx_reset_hold <= 0) {
            rx_reset = false;
            top->eth_rx_rst = 0;
            for (auto& symbol : after_rx_reset)
                rx_queue.push_back(symbol);
            after_rx_reset.clear();
            for (auto& expect : after_rx_reset_expect)
                expect();
            after_rx_reset_expect.clear();
        }
    }

    // ------------------------------------------------------------------------
    // eth clock: bus, events, pulses, MDIO
    // ------------------------------------------------------------------------

    void on_eth_rise() {
        eth_reset_edges++;
        if (eth_reset && --eth_reset_hold <= 0) {
            eth_reset = false;
            top->eth_rst = 0;
            eth_reset_end_cycle = eth_cycle;
            for (int i = 0; i < 5; i++)
                pulses[i] = expected[i] = 0;
            replies_seen = events_seen = 0;
            tx_idle = 1000;
            for (auto& symbol : after_eth_reset)
                rx_queue.push_back(symbol);
            after_eth_reset.clear();
            for (auto& expect : after_eth_reset_expect)
                expect();
            after_eth_reset_expect.clear();
        }

        const bool pulse_now[5] = {(bool)top->ev_frame_taken, (bool)top->ev_frame_discarded,
                                   (bool)top->ev_request_lost, (bool)top->ev_reply_sent,
                                   (bool)top->ev_event_sent};
        for (int i = 0; i < 5; i++)
            pulses[i] += pulse_now[i];

        bus_responder();
        event_source();
        mdio_phy();
    }

    void bus_responder() {
        top->bus_done = 0;
        if (eth_reset) {
            if (top->bus_request)
                fail("bus_request during eth reset");
            return;
        }
        if (outstanding) {
            if (top->bus_request)
                fail("bus_request while an operation is outstanding");
            if (top->bus_write != held_write || top->bus_address != held_address ||
                top->bus_wdata != held_wdata)
                fail("bus signals changed before bus_done");
            if (--countdown <= 0) {
                top->bus_done = 1;
                top->bus_rdata = pending_rdata;
                top->bus_status = pending_status;
                outstanding = false;
            } else {
                top->bus_rdata = random();
                top->bus_status = random() & 3;
            }
            return;
        }
        if (!top->bus_request)
            return;

        bus_operations++;
        held_write = top->bus_write;
        held_address = top->bus_address;
        held_wdata = top->bus_wdata;
        if (executing.empty()) {
            fail("bus operation %s 0x%04x without a request", held_write ? "write" : "read", held_address);
            return;
        }
        auto request = executing.front();
        const Operation& operation = request->operations[request->done];
        if (request->done == 0) {
            Taken record;
            record.cycle = eth_cycle;
            std::memcpy(record.source, request->source, 6);
            taken_history.push_back(record);
        }
        if (operation.write != held_write || operation.address != held_address ||
            (operation.write && operation.data != held_wdata))
            fail("request %d operation %zu: bus has %s 0x%04x 0x%08x, expected %s 0x%04x 0x%08x",
                 request->id, request->done, held_write ? "write" : "read", held_address, held_wdata,
                 operation.write ? "write" : "read", operation.address, operation.data);

        int delay = uniform(request->delay_min, request->delay_max);
        uint32_t rdata = 0;
        int status = 0;
        if ((held_address & 0xF000) == 0xE000)
            status = 2;
        else if ((held_address & 0xF000) == 0xD000) {
            status = 1;
            delay = 1024 + uniform(0, 64);
        } else if (held_write)
            registers[held_address] = held_wdata;
        else {
            auto found = registers.find(held_address);
            rdata = found != registers.end() ? found->second : held_address * 0x9E3779B1u;
        }
        request->result.push_back(held_write ? held_wdata : rdata);
        request->status.push_back(status);
        request->done++;

        outstanding = true;
        countdown = delay;
        pending_rdata = rdata;
        pending_status = status;

        if (request->done == request->operations.size()) {
            ExpectedFrame frame;
            std::memcpy(frame.destination, request->source, 6);
            frame.words.push_back(0x02000000u | request->sequence);
            frame.words.push_back((uint32_t)request->operations.size() << 24);
            for (size_t i = 0; i < request->operations.size(); i++) {
                const Operation& op = request->operations[i];
                frame.words.push_back((op.write ? 0x80000000u : 0) | ((uint32_t)request->status[i] << 29) |
                                      op.address);
                frame.words.push_back(request->result[i]);
            }
            frame.ready_cycle = eth_cycle + delay;
            frame.request_id = request->id;
            replies.push_back(frame);
            executing.pop_front();
        }
    }

    void new_event() {
        int length;
        int pick = uniform(0, 9);
        if (pick == 0)
            length = 1;
        else if (pick == 1)
            length = 147;   // largest event at W = 32
        else
            length = uniform(4, 60);
        event_words.clear();
        event_serial++;
        event_words.push_back(0xA0000000u | (event_serial & 0x0FFFFFFF));
        for (int i = 1; i < length; i++)
            event_words.push_back((uint32_t)random());
        event_index = 0;
    }

    void event_source() {
        if (eth_reset && eth_reset_edges > 1 && ready_before_edge)
            fail("event_ready during eth reset");
        if (event_valid_driven && ready_before_edge) {
            event_index++;
            if (event_index == event_words.size()) {
                ExpectedFrame frame;
                std::memset(frame.destination, 0, 6);
                frame.words.push_back(0x03000000u | event_sequence++);
                frame.words.insert(frame.words.end(), event_words.begin(), event_words.end());
                frame.ready_cycle = eth_cycle;
                events.push_back(frame);
                event_words.clear();
                event_index = 0;
            }
        }
        // A closed source drops the event it was offering, as the
        // derandomizer does when it is reset
        if (events_closed) {
            event_words.clear();
            event_index = 0;
        }
        if (event_words.empty() && events_on && !eth_reset && !events_closed)
            new_event();
        event_valid_driven = !event_words.empty() && !eth_reset && (!events_gaps || uniform(0, 3) != 0);
        top->event_valid = event_valid_driven;
        top->event_data = event_valid_driven ? event_words[event_index] : (uint32_t)random();
        top->event_last = event_valid_driven && event_index + 1 == event_words.size();
        top->event_open = !eth_reset && !events_closed;
        top->eval();
        ready_before_edge = top->event_ready;
    }

    // ------------------------------------------------------------------------
    // Transmit monitor
    // ------------------------------------------------------------------------

    void sample_tx_rise() {
        tx_low = top->eth_txd;
        tx_enable_rise = top->eth_tx_ctl;
        tx_clock_rise = top->eth_txc;
    }

    void sample_tx_fall() {
        bool enable_fall = top->eth_tx_ctl;
        if (!eth_reset && eth_cycle > eth_reset_end_cycle + 1 && (tx_clock_rise != 1 || top->eth_txc != 0))
            fail("eth_txc is not high after the rising edge and low after the falling edge");
        uint8_t byte = (uint8_t)((top->eth_txd << 4) | tx_low);
        if (tx_enable_rise) {
            // A reset that asserts within the cycle cuts the frame with an error
            if (enable_fall != tx_enable_rise && !eth_reset)
                fail("TX_CTL differs between the edges (transmit error)");
            if (!tx_in_frame) {
                tx_in_frame = true;
                tx_cut = eth_reset;
                tx_bytes.clear();
                tx_frame_start = eth_cycle;
                if (tx_idle < MIN_GAP)
                    fail("inter-frame gap of %d bytes", tx_idle);
            }
            tx_bytes.push_back(byte);
        } else {
            if (tx_in_frame) {
                tx_in_frame = false;
                if (!tx_cut)
                    check_frame();
                tx_cut = false;
                tx_idle = 0;
            }
            tx_idle++;
        }
    }

    void check_frame() {
        const std::vector<uint8_t>& bytes = tx_bytes;
        if (bytes.size() < 8 + MIN_BODY + 4) {
            fail("transmitted frame of %zu bytes", bytes.size());
            return;
        }
        for (int i = 0; i < 7; i++)
            if (bytes[i] != 0x55) {
                fail("preamble byte %d is 0x%02x", i, bytes[i]);
                return;
            }
        if (bytes[7] != 0xD5) {
            fail("delimiter is 0x%02x", bytes[7]);
            return;
        }
        const uint8_t* body = bytes.data() + 8;
        size_t body_length = bytes.size() - 8 - 4;
        uint32_t crc = crc32_reference(body, body_length);
        uint32_t fcs = body[body_length] | (body[body_length + 1] << 8) | (body[body_length + 2] << 16) |
                       ((uint32_t)body[body_length + 3] << 24);
        if (crc != fcs) {
            fail("FCS 0x%08x, expected 0x%08x", fcs, crc);
            return;
        }
        if (std::memcmp(body + 6, BOARD_MAC, 6) != 0)
            fail("source address is not the board's");
        if (((body[12] << 8) | body[13]) != ETHERTYPE)
            fail("EtherType 0x%02x%02x", body[12], body[13]);
        uint8_t kind = body[14];

        ExpectedFrame expected_frame;
        bool is_event = kind == 3;
        if (kind == 2) {
            if (replies.empty()) {
                fail("reply frame without a finished request");
                return;
            }
            expected_frame = replies.front();
            replies.pop_front();
            replies_seen++;
            replies_total++;
        } else if (is_event) {
            if (events.empty()) {
                fail("event frame without an event");
                return;
            }
            expected_frame = events.front();
            events.pop_front();
            events_seen++;
            events_total++;
            // Reply ahead of a waiting event
            for (auto& reply : replies)
                if (reply.ready_cycle + 12 < tx_frame_start)
                    fail("event frame sent while the reply of request %d waited since cycle %llu",
                         reply.request_id, (unsigned long long)reply.ready_cycle);
            // Destination: the source of the last request taken, broadcast before any
            std::vector<const uint8_t*> allowed;
            const uint8_t* settled = BROADCAST;
            for (auto& record : taken_history) {
                if (record.cycle + 16 <= tx_frame_start)
                    settled = record.source;
                else if (record.cycle <= tx_frame_start + 8)
                    allowed.push_back(record.source);
            }
            allowed.push_back(settled);
            bool match = false;
            for (auto source : allowed)
                match |= std::memcmp(body, source, 6) == 0;
            if (!match)
                fail("event destination %02x:%02x:%02x:%02x:%02x:%02x", body[0], body[1], body[2], body[3],
                     body[4], body[5]);
            std::memcpy(expected_frame.destination, body, 6);
        } else {
            fail("frame of kind %d", kind);
            return;
        }
        if (std::memcmp(body, expected_frame.destination, 6) != 0)
            fail("reply of request %d sent to the wrong address", expected_frame.request_id);

        size_t payload = expected_frame.words.size() * 4;
        size_t expected_length = std::max<size_t>(MIN_BODY, 14 + payload);
        if (body_length != expected_length) {
            fail("%s frame body of %zu bytes, expected %zu", is_event ? "event" : "reply", body_length,
                 expected_length);
            return;
        }
        for (size_t i = 0; i < expected_frame.words.size(); i++) {
            const uint8_t* at = body + 14 + 4 * i;
            uint32_t word = ((uint32_t)at[0] << 24) | (at[1] << 16) | (at[2] << 8) | at[3];
            if (word != expected_frame.words[i]) {
                fail("%s word %zu is 0x%08x, expected 0x%08x", is_event ? "event" : "reply", i, word,
                     expected_frame.words[i]);
                return;
            }
        }
        for (size_t i = 14 + payload; i < body_length; i++)
            if (body[i] != 0) {
                fail("pad byte %zu is 0x%02x", i, body[i]);
                return;
            }
    }

    // ------------------------------------------------------------------------
    // MDIO PHY model and waveform checks
    // ------------------------------------------------------------------------

    void mdio_phy() {
        if (phy_change_at >= 0 && --phy_change_at < 0) {
            phy_drive = phy_next_drive;
            phy_out = phy_next_out;
        }
        top->phy_drive = phy_drive;
        top->phy_out = phy_out;
        top->eval();

        int mdc = top->eth_mdc;
        int line = top->mdio_line;
        if (eth_reset) {
            mdc_previous = mdc;
            line_previous = line;
            mdc_bit = -1;
            return;
        }

        if (!mdc && mdc_previous)
            last_fall_cycle = eth_cycle;

        // The master changes the line only just after a falling edge
        bool phy_involved = phy_drive || phy_drive_previous;
        if (line != line_previous && !phy_involved && eth_cycle > last_fall_cycle + 2)
            fail("eth_mdio changed %llu cycles after the falling edge of eth_mdc",
                 (unsigned long long)(eth_cycle - last_fall_cycle));
        line_previous = line;
        phy_drive_previous = phy_drive;

        if (mdc != mdc_previous) {
            uint64_t length = eth_cycle - mdc_edge_cycle;
            if (mdc_bit >= 0 && length != MDC_DIVIDER / 2)
                fail("eth_mdc half period of %llu cycles", (unsigned long long)length);
            mdc_edge_cycle = eth_cycle;
        }
        if (mdc && !mdc_previous) {
            if (mdc_bit < 0) {
                mdc_bit = 0;
                mdio_bits = 0;
            }
            mdio_rising(line);
        }
        mdc_previous = mdc;
    }

    void phy_set(bool drive, bool out) {
        phy_next_drive = drive;
        phy_next_out = out;
        phy_change_at = 8;   // 64 ns after the rising edge, within 0 to 300 ns
    }

    void mdio_rising(int line) {
        int bit = mdc_bit++;
        if (bit < 64)
            mdio_bits = (mdio_bits << 1) | (uint64_t)line;
        if (bit == 45) {
            uint64_t head = mdio_bits;
            bool read = ((head >> 10) & 3) == 2;
            int phy = (head >> 5) & 31;
            int reg = head & 31;
            int operation = (head >> 10) & 3;
            if ((head >> 14) != 0xFFFFFFFFull || ((head >> 12) & 3) != 1 || operation == 0 || operation == 3)
                fail("MDIO preamble, start and operation are 0x%llx", (unsigned long long)(head >> 10));
            if (read) {
                phy_reading = true;
                auto found = phy_registers.find(phy * 32 + reg);
                phy_read_value = found != phy_registers.end() ? found->second : (uint16_t)(0x1000 + phy * 32 + reg);
            }
        } else if (bit == 46 && phy_reading) {
            if (line != 1)
                fail("MDIO line not released in the first turnaround bit of a read");
            phy_set(true, false);
        } else if (phy_reading && bit >= 47 && bit <= 62) {
            phy_set(true, (phy_read_value >> (62 - bit)) & 1);
        } else if (phy_reading && bit == 63) {
            phy_set(false, true);
            phy_reading = false;
        }
        if (bit == 63) {
            mdio_total++;
            uint64_t frame = mdio_bits;
            bool write = ((frame >> 28) & 3) == 1;
            if (write) {
                if (((frame >> 16) & 3) != 2)
                    fail("MDIO write turnaround is %d", (int)((frame >> 16) & 3));
                phy_registers[((frame >> 23) & 31) * 32 + ((frame >> 18) & 31)] = frame & 0xFFFF;
            }
            mdc_bit = -1;
        }
    }
};

// ============================================================================
// Frames
// ============================================================================

static std::vector<Symbol> request_symbols(const Request& request, const FrameOptions& options) {
    std::vector<uint8_t> body;
    body.insert(body.end(), options.destination, options.destination + 6);
    body.insert(body.end(), request.source, request.source + 6);
    body.push_back(options.ethertype >> 8);
    body.push_back(options.ethertype & 0xFF);
    auto word = [&](uint32_t value) {
        for (int shift = 24; shift >= 0; shift -= 8)
            body.push_back((value >> shift) & 0xFF);
    };
    int count = options.count >= 0 ? options.count : (int)request.operations.size();
    word(((uint32_t)options.kind << 24) | request.sequence);
    word((uint32_t)count << 24);
    int sent = options.operations_sent >= 0 ? options.operations_sent : (int)request.operations.size();
    for (int i = 0; i < sent; i++) {
        const Operation& op = request.operations[i];
        word((op.write ? 0x80000000u : 0) | op.address);
        word(op.data);
    }
    for (int i = 0; i < options.trailing; i++)
        body.push_back(0xA5);
    if (options.pad)
        while (body.size() < MIN_BODY)
            body.push_back(0);
    uint32_t crc = crc32_reference(body.data(), body.size());
    if (options.bad_crc)
        crc ^= 0x00010000;
    for (int i = 0; i < 4; i++)
        body.push_back((crc >> (8 * i)) & 0xFF);
    if (options.cut_after >= 0 && options.cut_after < (int)body.size())
        body.resize(options.cut_after);

    std::vector<Symbol> symbols;
    for (int i = 0; i < options.preamble; i++)
        symbols.push_back({0x55, true, false});
    if (options.delimiter)
        symbols.push_back({0xD5, true, false});
    for (size_t i = 0; i < body.size(); i++)
        symbols.push_back({body[i], true, (int)i == options.error_at});
    for (int i = 0; i < MIN_GAP; i++)
        symbols.push_back({0, false, false});
    return symbols;
}

// ============================================================================
// Cases
// ============================================================================

struct Cases {
    Bench& bench;
    int next_id = 1;
    uint16_t next_sequence = 0x1200;

    explicit Cases(Bench& b) : bench(b) {}

    std::shared_ptr<Request> make_request(int operations, int delay_min = 1, int delay_max = 8) {
        auto request = std::make_shared<Request>();
        request->id = next_id++;
        request->sequence = next_sequence++;
        const uint8_t source[6] = {0x02, 0x00, 0x00, 0x00, (uint8_t)(request->id >> 8), (uint8_t)request->id};
        std::memcpy(request->source, source, 6);
        request->delay_min = delay_min;
        request->delay_max = delay_max;
        for (int i = 0; i < operations; i++) {
            Operation op;
            op.write = bench.uniform(0, 1);
            int kind = bench.uniform(0, 9);
            if (kind == 0)
                op.address = 0xE000 | (bench.uniform(0, 0x3FF) << 2);
            else if (kind == 1 && operations > 1 && delay_max < 100)
                op.address = 0xD000 | (bench.uniform(0, 0x3FF) << 2);
            else
                op.address = bench.uniform(0, 0x3FF) << 2;
            op.data = (uint32_t)bench.random();
            request->operations.push_back(op);
        }
        return request;
    }

    void expect(Fate fate) {
        if (fate == TAKEN)
            bench.expected[0]++;
        else if (fate == DISCARDED)
            bench.expected[1]++;
        else if (fate == LOST)
            bench.expected[2]++;
    }

    void send(std::shared_ptr<Request> request, Fate fate, const FrameOptions& options = FrameOptions()) {
        auto symbols = request_symbols(*request, options);
        bench.rx_queue.insert(bench.rx_queue.end(), symbols.begin(), symbols.end());
        expect(fate);
        if (fate == TAKEN)
            bench.executing.push_back(request);
    }

    void send_raw(const std::vector<Symbol>& symbols, Fate fate) {
        bench.rx_queue.insert(bench.rx_queue.end(), symbols.begin(), symbols.end());
        expect(fate);
    }

    bool quiet() {
        return bench.rx_queue.empty() && bench.executing.empty() && bench.replies.empty() &&
               !bench.outstanding && !bench.tx_in_frame && (!bench.events_on && bench.event_words.empty()
               ? bench.events.empty() : true);
    }

    void settle(uint64_t timeout = 400000) {
        bench.run_until([&] { return quiet(); }, timeout, "the requests to be answered");
        bench.run(200);
        check_counts();
    }

    void check_counts() {
        // Replies and events are counted where they leave, the rest as given by the case
        bench.expected[3] = (int)bench.replies_seen;
        bench.expected[4] = (int)bench.events_seen;
        static const char* names[5] = {"frames taken", "frames discarded", "requests lost", "replies sent",
                                       "events sent"};
        for (int i = 0; i < 5; i++)
            if (bench.pulses[i] != bench.expected[i])
                bench.fail("%s: %d pulses, expected %d", names[i], bench.pulses[i], bench.expected[i]);
    }

    void begin_counts() {
        for (int i = 0; i < 5; i++)
            bench.pulses[i] = bench.expected[i] = 0;
        bench.replies_seen = bench.events_seen = 0;
    }

    // ------------------------------------------------------------------------

    void single() {
        auto read = make_request(1);
        read->operations[0] = {false, 0x0010, 0};
        send(read, TAKEN);
        settle();
        auto write = make_request(1);
        write->operations[0] = {true, 0x0010, 0xCAFEF00D};
        send(write, TAKEN);
        settle();
        auto again = make_request(1);
        again->operations[0] = {false, 0x0010, 0};
        send(again, TAKEN);
        settle();
        FrameOptions broadcast;
        broadcast.destination = BROADCAST;
        send(make_request(1), TAKEN, broadcast);
        settle();
    }

    void thirty_two() {
        for (int i = 0; i < 4; i++)
            send(make_request(32, 1, 40), TAKEN);
        settle();
    }

    void back_to_back() {
        for (int i = 0; i < 12; i++)
            send(make_request(bench.uniform(1, 32)), TAKEN);
        settle();
    }

    void padding_and_trailing() {
        FrameOptions unpadded;
        unpadded.pad = false;
        send(make_request(1), TAKEN, unpadded);
        FrameOptions trailing;
        trailing.trailing = 37;
        send(make_request(3), TAKEN, trailing);
        FrameOptions short_preamble;
        short_preamble.preamble = 1;
        send(make_request(2), TAKEN, short_preamble);
        settle();
    }

    void bad_frames() {
        auto bad = [&](FrameOptions options, int operations = 4) {
            send(make_request(operations), DISCARDED, options);
            send(make_request(1), TAKEN);
        };
        FrameOptions crc;
        crc.bad_crc = true;
        bad(crc);
        FrameOptions cut;
        cut.cut_after = 40;
        bad(cut);
        FrameOptions cut_late;
        cut_late.cut_after = 70;
        bad(cut_late, 8);
        FrameOptions error;
        error.error_at = 30;
        bad(error);
        FrameOptions error_in_fcs;
        error_in_fcs.error_at = 62;
        bad(error_in_fcs);
        const uint8_t other[6] = {0x02, 0x44, 0x54, 0x42, 0x58, 0x01};
        FrameOptions address;
        address.destination = other;
        bad(address);
        FrameOptions ethertype;
        ethertype.ethertype = 0x0800;
        bad(ethertype);
        FrameOptions kind;
        kind.kind = 2;
        bad(kind);
        FrameOptions zero;
        zero.count = 0;
        bad(zero);
        FrameOptions too_many;
        too_many.count = 33;
        bad(too_many);
        FrameOptions short_count;
        short_count.operations_sent = 3;
        bad(short_count, 8);
        FrameOptions no_preamble;
        no_preamble.preamble = 0;
        bad(no_preamble);
        FrameOptions long_preamble;
        long_preamble.preamble = 8;
        bad(long_preamble);
        FrameOptions no_delimiter;
        no_delimiter.delimiter = false;
        bad(no_delimiter);
        // Receive error outside a frame is no frame
        std::vector<Symbol> carrier;
        for (int i = 0; i < 8; i++)
            carrier.push_back({0x0E, false, true});
        for (int i = 0; i < MIN_GAP; i++)
            carrier.push_back({0, false, false});
        bench.rx_queue.insert(bench.rx_queue.end(), carrier.begin(), carrier.end());
        send(make_request(1), TAKEN);
        settle();
    }

    void while_executing() {
        send(make_request(6, 300, 400), TAKEN);
        bench.run_until([&] { return bench.bus_operations > 0 && bench.outstanding; }, 20000, "execution");
        send(make_request(3), TAKEN);
        send(make_request(2), TAKEN);
        settle();
    }

    void fifo_full() {
        // Seven requests of 32 operations and one of 17 fill the FIFO exactly
        send(make_request(32, 900, 1000), TAKEN);
        bench.run_until([&] { return bench.outstanding; }, 20000, "execution");
        const int sizes[] = {32, 32, 32, 32, 32, 32, 32, 17, 1, 32, 2};
        int used = 0;
        bool full = false;
        int taken = 0;
        for (int operations : sizes) {
            auto request = make_request(operations);
            Fate fate = (!full && used + request_entries(operations) <= FIFO_ENTRIES) ? TAKEN : LOST;
            if (fate == TAKEN) {
                used += request_entries(operations);
                taken++;
            } else
                full = true;
            send(request, fate);
        }
        bench.run_until([&] { return bench.rx_queue.empty(); }, 20000, "the burst to arrive");
        if (taken != 8 || (int)bench.executing.size() != taken + 1)
            bench.fail("%zu requests wait, expected 8 and the one executing", bench.executing.size());
        settle(800000);
        send(make_request(2), TAKEN);
        settle();
    }

    void events_with_replies() {
        bench.events_on = true;
        bench.events_gaps = false;
        for (int i = 0; i < 10; i++) {
            send(make_request(bench.uniform(1, 32), 1, 60), TAKEN);
            bench.run(bench.uniform(0, 3000));
        }
        settle();
        bench.events_gaps = true;
        for (int i = 0; i < 6; i++) {
            send(make_request(bench.uniform(1, 8)), TAKEN);
            bench.run(bench.uniform(500, 2000));
        }
        settle();
        bench.events_on = false;
        bench.run_until([&] { return bench.event_words.empty(); }, 20000, "the last event");
        bench.run_until([&] { return bench.events.empty() && !bench.tx_in_frame; }, 20000, "the event frames");
        bench.run(100);
        check_counts();
    }

    void mdio() {
        const struct { bool read; int phy; int reg; uint16_t data; } steps[] = {
            {false, 1, 4, 0x01E1}, {true, 1, 4, 0}, {true, 3, 17, 0}, {false, 31, 0, 0x8000}, {true, 31, 0, 0}};
        for (auto& step : steps) {
            bench.top->mdio_start = 1;
            bench.top->mdio_read = step.read;
            bench.top->mdio_phy = step.phy;
            bench.top->mdio_register = step.reg;
            bench.top->mdio_wdata = step.data;
            bench.run(1);
            bench.top->mdio_start = 0;
            bench.run(1);
            if (!bench.top->mdio_busy)
                bench.fail("mdio_busy not set after a start");
            uint64_t start = bench.eth_cycle;
            bench.run_until([&] { return !bench.top->mdio_busy; }, 10000, "the MDIO transaction");
            uint64_t length = bench.eth_cycle - start;
            if (length < 64 * MDC_DIVIDER - 2 || length > 64 * MDC_DIVIDER + 2)
                bench.fail("MDIO transaction of %llu cycles", (unsigned long long)length);
            if (step.read) {
                auto found = bench.phy_registers.find(step.phy * 32 + step.reg);
                uint16_t value = found != bench.phy_registers.end() ? found->second
                                                                     : (uint16_t)(0x1000 + step.phy * 32 + step.reg);
                if (bench.top->mdio_rdata != value)
                    bench.fail("MDIO read of %d.%d gave 0x%04x, expected 0x%04x", step.phy, step.reg,
                               bench.top->mdio_rdata, value);
            } else {
                auto found = bench.phy_registers.find(step.phy * 32 + step.reg);
                if (found == bench.phy_registers.end() || found->second != step.data)
                    bench.fail("MDIO write of %d.%d not seen by the PHY", step.phy, step.reg);
            }
            bench.run(bench.uniform(0, 200));
        }
    }

    // The event source closes while the transmitter loads an event, and the
    // cut event must not be sent
    void event_source_closed() {
        bench.events_on = true;
        bench.events_gaps = false;
        for (int i = 0; i < 6; i++) {
            bench.run_until([&] { return bench.event_index >= 2 && bench.event_index + 2 < bench.event_words.size(); },
                            40000, "an event half taken");
            bench.events_closed = true;
            bench.run(bench.uniform(1, 20));
            bench.events_closed = false;
            bench.run(bench.uniform(0, 400));
        }
        bench.events_on = false;
        bench.run_until([&] { return bench.events.empty() && bench.event_words.empty() && !bench.tx_in_frame; },
                        40000, "the event frames");
        bench.run(100);
        check_counts();
    }

    // Reset in the middle of a frame on the receive pins
    void eth_reset_mid_frame() {
        bench.events_on = true;
        bench.events_gaps = true;
        send(make_request(8, 200, 300), TAKEN);
        bench.run_until([&] { return bench.outstanding; }, 20000, "execution");
        send(make_request(4), UNCOUNTED);
        auto victim = make_request(32);
        send(victim, UNCOUNTED);
        bench.run_until([&] { return bench.rx_queue.size() < 180; }, 20000, "the frame to be half in");
        bench.assert_eth_reset(40);
        bench.run_until([&] { return !bench.eth_reset; }, 1000, "the reset to end");
        // The rest of the cut frame is discarded once the FIFO has reopened
        expect(DISCARDED);
        bench.run_until([&] { return bench.rx_queue.empty(); }, 20000, "the frame end");
        send(make_request(3), TAKEN);
        settle();
        bench.events_on = false;
        bench.run_until([&] { return bench.events.empty() && bench.event_words.empty() && !bench.tx_in_frame; },
                        40000, "the event frames");
    }

    // Reset with the receive pins idle, a request in the first cycle after it
    void eth_reset_first_cycle() {
        bench.events_on = true;
        bench.events_gaps = false;
        send(make_request(8, 200, 300), TAKEN);
        bench.run_until([&] { return bench.outstanding; }, 20000, "execution");
        send(make_request(5), UNCOUNTED);
        bench.run_until([&] { return bench.rx_queue.empty(); }, 20000, "the waiting request");
        bench.run(60);
        auto first = make_request(2);
        auto symbols = request_symbols(*first, FrameOptions());
        bench.after_eth_reset = symbols;
        bench.after_eth_reset_expect.push_back([this, first] {
            expect(TAKEN);
            bench.executing.push_back(first);
        });
        bench.assert_eth_reset(25);
        bench.run_until([&] { return !bench.eth_reset; }, 1000, "the reset to end");
        settle();
        if (bench.replies_seen < 1)
            bench.fail("no reply to the request in the first cycle after the eth reset");
        bench.events_on = false;
        bench.run_until([&] { return bench.events.empty() && bench.event_words.empty() && !bench.tx_in_frame; },
                        40000, "the event frames");
        bench.run(100);
        check_counts();
    }

    // eth_rx reset in the middle of a frame: the executing request is
    // answered, the waiting one is gone with the FIFO, the rest is discarded
    void rx_reset_mid_frame() {
        bench.events_on = true;
        bench.events_gaps = true;
        auto executing = make_request(8, 200, 300);
        send(executing, TAKEN);
        bench.run_until([&] { return bench.outstanding; }, 20000, "execution");
        auto waiting = make_request(4);
        send(waiting, TAKEN);
        bench.executing.pop_back();
        auto victim = make_request(32);
        send(victim, UNCOUNTED);
        bench.run_until([&] { return bench.rx_queue.size() < 150; }, 20000, "the frame to be half in");
        bench.assert_rx_reset(30);
        bench.run_until([&] { return !bench.rx_reset; }, 1000, "the reset to end");
        expect(DISCARDED);
        settle();
        bench.events_on = false;
        bench.run_until([&] { return bench.events.empty() && bench.event_words.empty() && !bench.tx_in_frame; },
                        40000, "the event frames");
        bench.run(100);
        check_counts();
    }

    void rx_reset_first_cycle() {
        send(make_request(8, 200, 300), TAKEN);
        bench.run_until([&] { return bench.outstanding; }, 20000, "execution");
        auto waiting = make_request(4);
        send(waiting, TAKEN);
        bench.executing.pop_back();
        bench.run_until([&] { return bench.rx_queue.empty(); }, 20000, "the waiting request");
        bench.run(40);
        auto first = make_request(2);
        bench.after_rx_reset = request_symbols(*first, FrameOptions());
        bench.after_rx_reset_expect.push_back([this, first] {
            expect(TAKEN);
            bench.executing.push_back(first);
        });
        bench.assert_rx_reset(20);
        bench.run_until([&] { return !bench.rx_reset; }, 1000, "the reset to end");
        settle();
    }
};

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (std::strncmp(argv[i], "+seed=", 6) == 0)
            seed = (uint32_t)std::strtoul(argv[i] + 6, nullptr, 0);

    // The reference CRC must give the standard check value
    if (crc32_reference((const uint8_t*)"123456789", 9) != 0xCBF43926u) {
        std::printf("FAIL the reference CRC-32 gives the wrong check value\n0 passed, 1 failed\n");
        return 1;
    }

    Bench bench(seed);
    Cases cases(bench);

    // Both domains start in reset and leave it on their own clocks
    bench.assert_eth_reset(8);
    bench.assert_rx_reset(6);
    bench.run(40);

    const std::vector<std::pair<const char*, std::function<void()>>> list = {
        {"single_operation", [&] { cases.single(); }},
        {"thirty_two_operations", [&] { cases.thirty_two(); }},
        {"back_to_back", [&] { cases.back_to_back(); }},
        {"padding_and_trailing", [&] { cases.padding_and_trailing(); }},
        {"bad_frames", [&] { cases.bad_frames(); }},
        {"request_while_executing", [&] { cases.while_executing(); }},
        {"fifo_full", [&] { cases.fifo_full(); }},
        {"events_with_replies", [&] { cases.events_with_replies(); }},
        {"mdio", [&] { cases.mdio(); }},
        {"event_source_closed", [&] { cases.event_source_closed(); }},
        {"eth_reset_mid_frame", [&] { cases.eth_reset_mid_frame(); }},
        {"eth_reset_first_cycle", [&] { cases.eth_reset_first_cycle(); }},
        {"eth_rx_reset_mid_frame", [&] { cases.rx_reset_mid_frame(); }},
        {"eth_rx_reset_first_cycle", [&] { cases.rx_reset_first_cycle(); }},
    };

    int passed = 0, failed = 0;
    for (auto& entry : list) {
        bench.case_name = entry.first;
        bench.errors = 0;
        cases.begin_counts();
        uint64_t replies = bench.replies_total, events = bench.events_total;
        uint64_t operations = bench.bus_operations, transactions = bench.mdio_total;
        entry.second();
        std::printf("%s %-26s %4llu replies, %4llu events, %5llu bus operations, %llu MDIO frames\n",
                    bench.errors == 0 ? "PASS" : "FAIL", entry.first,
                    (unsigned long long)(bench.replies_total - replies),
                    (unsigned long long)(bench.events_total - events),
                    (unsigned long long)(bench.bus_operations - operations),
                    (unsigned long long)(bench.mdio_total - transactions));
        if (bench.errors == 0)
            passed++;
        else
            failed++;
        std::fflush(stdout);
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
