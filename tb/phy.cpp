// ============================================================================
// phy.cpp  RGMII PHY model with drifting receive clock
// ============================================================================

#include "phy.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

namespace {

constexpr int64_t kDataLeadPs = kEthHalfPs / 2;
constexpr int64_t kGapHalves = 2 * 12;
constexpr uint8_t kDelimiter = 0xd5;

}  // namespace

std::vector<uint8_t> filler_frame(int bytes)
{
    std::vector<uint8_t> frame(7, 0x55);
    frame.push_back(kDelimiter);
    for (int i = 0; i < std::max(bytes, 60); ++i)
        frame.push_back(kDelimiter);
    uint32_t fcs = dtbx::crc32(frame.data() + 8, frame.size() - 8);
    for (int i = 0; i < 4; ++i)
        frame.push_back(uint8_t(fcs >> (8 * i)));
    return frame;
}

uint16_t PhyModel::initial_register(int index)
{
    return uint16_t((index * 0x9e37u) ^ 0x5a5au);
}

PhyModel::PhyModel(int64_t reference_origin_ps, int64_t receive_origin_ps, int64_t crossing_origin_ps,
                   const PhaseProfile& receive_phase, int64_t end_ps, int64_t data_skew_ps)
    : reference_origin_ps_(reference_origin_ps), receive_origin_ps_(receive_origin_ps),
      crossing_origin_ps_(crossing_origin_ps), receive_phase_(receive_phase), end_ps_(end_ps),
      data_lead_ps_(kDataLeadPs - data_skew_ps), reference_next_(reference_origin_ps)
{
    for (int index = 0; index < 1024; ++index)
        mdio_registers[size_t(index)] = initial_register(index);
    double first = receive_phase_.at(0.0);
    receive_phase_min_ps = receive_phase_max_ps = first;
    plan();
}

// The receive clock follows its own phase profile against the bunch
// timebase, which the reference clock does not, so the two drift apart.
int64_t PhyModel::edge_ps(int64_t half) const
{
    int64_t base = receive_origin_ps_ + half * kEthHalfPs;
    double crossing = double(base - crossing_origin_ps_) / double(kCrossingPs);
    return base + int64_t(std::llround(receive_phase_.at(crossing)));
}

// ============================================================================
// Receive side
// ============================================================================

size_t PhyModel::send(int64_t not_before_ps, const std::vector<uint8_t>& bytes, int error_byte)
{
    PhyFrameSent frame;
    frame.not_before_ps = not_before_ps;
    frame.bytes = bytes;
    frame.error_byte = error_byte;
    sent.push_back(frame);
    size_t index = sent.size() - 1;

    // a frame planned for later whose first nibble is not yet on the pins
    // goes back to the queue, so an earlier frame can go first
    if (active_first_half_ >= 0 && active_first_half_ >= data_half_) {
        sent[active_].start_ps = -1;
        sent[active_].delimiter_ps = -1;
        queue_.push_front(active_);
        active_first_half_ = -1;
        data_half_ = applied_half_ + 1;
    }
    auto later = std::find_if(queue_.begin(), queue_.end(),
                              [&](size_t other) { return sent[other].not_before_ps > not_before_ps; });
    queue_.insert(later, index);
    plan();
    return index;
}

bool PhyModel::idle(int64_t time_ps) const
{
    return active_first_half_ < 0 && queue_.empty() && edge_ps(free_half_) <= time_ps + kEthHalfPs;
}

// Finds the next half period whose data differs from the pins. Data changes
// midway between receive clock edges, because the PHY adds the receive clock
// delay. A frame starts on a rising edge.
void PhyModel::plan()
{
    for (int64_t half = data_half_;; ++half) {
        int64_t when = edge_ps(half) - data_lead_ps_;
        if (active_first_half_ >= 0 && half - active_first_half_ >= 2 * int64_t(sent[active_].bytes.size())) {
            PhyFrameSent& frame = sent[active_];
            frame.end_ps = edge_ps(active_first_half_ + 2 * int64_t(frame.bytes.size()) - 1);
            free_half_ = active_first_half_ + 2 * int64_t(frame.bytes.size()) + kGapHalves;
            active_first_half_ = -1;
        }
        if (active_first_half_ < 0 && !queue_.empty() && half % 2 == 0 && half >= free_half_ &&
            when > sent[queue_.front()].not_before_ps) {
            active_ = queue_.front();
            queue_.pop_front();
            active_first_half_ = half;
            PhyFrameSent& frame = sent[active_];
            frame.start_ps = edge_ps(half);
            auto delimiter = std::find(frame.bytes.begin(), frame.bytes.end(), kDelimiter);
            if (delimiter != frame.bytes.end())
                frame.delimiter_ps = edge_ps(half + 2 * (delimiter - frame.bytes.begin()));
        }
        uint8_t value = 0;
        if (active_first_half_ >= 0) {
            const PhyFrameSent& frame = sent[active_];
            int64_t offset = half - active_first_half_;
            uint8_t byte = frame.bytes[size_t(offset / 2)];
            bool error = frame.error_byte == int(offset / 2);
            value = offset % 2 == 0 ? uint8_t(0x10 | (byte & 15)) : uint8_t((error ? 0 : 0x10) | (byte >> 4));
        }
        if (value != pins_value_) {
            data_half_ = half;
            data_value_ = value;
            data_next_ = when;
            break;
        }
        if (active_first_half_ < 0 && queue_.empty()) {
            data_half_ = half;
            data_next_ = kNever;
            break;
        }
    }
    int64_t clock_next = edge_ps(clock_half_);
    next_ps_ = std::min({reference_next_, clock_next, data_next_});
    if (next_ps_ > end_ps_)
        next_ps_ = kNever;
}

void PhyModel::stop_reference(int64_t from_ps, int64_t to_ps)
{
    reference_stops_.push_back({from_ps, to_ps});
}

void PhyModel::fire(Pins& pins)
{
    int64_t now = next_ps_;
    if (reference_next_ == now) {
        pins.eth_ref_clk ^= 1;
        reference_next_ += kEthHalfPs;
        for (const auto& stop : reference_stops_)
            if (reference_next_ >= stop.first && reference_next_ < stop.second && !pins.eth_ref_clk)
                reference_next_ += (stop.second - reference_next_ + 2 * kEthHalfPs - 1) / (2 * kEthHalfPs) *
                                   (2 * kEthHalfPs);
    }
    if (edge_ps(clock_half_) == now) {
        pins.eth_rxc = uint8_t(clock_half_ % 2 == 0);
        double phase = double(now - receive_origin_ps_ - clock_half_ * kEthHalfPs);
        receive_phase_min_ps = std::min(receive_phase_min_ps, phase);
        receive_phase_max_ps = std::max(receive_phase_max_ps, phase);
        ++clock_half_;
        ++receive_edges;
    }
    if (data_next_ == now) {
        pins.eth_rx_ctl = (data_value_ >> 4) & 1;
        pins.eth_rxd = data_value_ & 15;
        pins_value_ = data_value_;
        applied_half_ = data_half_;
        ++data_half_;
    }
    plan();
}

// ============================================================================
// Transmit side
// ============================================================================

// The design forwards eth_txc edge-aligned and the PHY adds the transmit
// clock delay, so the pins as evaluated at an eth_txc edge carry that edge's
// nibble.
void PhyModel::observe(int64_t time_ps, int txc, int tx_ctl, int txd)
{
    if (txc == last_txc_)
        return;
    last_txc_ = txc;
    if (txc) {
        if (last_rise_ps_ >= 0 && std::llabs(time_ps - last_rise_ps_ - 2 * kEthHalfPs) > 2)
            txc_period_errors.push_back(time_ps);
        last_rise_ps_ = time_ps;
        rise_ctl_ = tx_ctl;
        rise_data_ = txd;
        return;
    }
    if (last_rise_ps_ < 0)
        return;
    bool enable = rise_ctl_ != 0;
    bool error = (rise_ctl_ ^ tx_ctl) != 0;
    uint8_t byte = uint8_t((rise_data_ & 15) | ((txd & 15) << 4));
    if (enable) {
        if (!in_frame_) {
            current_ = PhyFrameReceived();
            current_.start_ps = last_rise_ps_;
            current_.gap_bytes = idle_bytes_;
            in_frame_ = true;
        }
        current_.bytes.push_back(byte);
        current_.transmit_error |= error;
        current_.end_ps = time_ps;
        return;
    }
    if (in_frame_) {
        received.push_back(current_);
        in_frame_ = false;
        idle_bytes_ = 0;
    }
    if (idle_bytes_ >= 0)
        ++idle_bytes_;
}

// ============================================================================
// Management interface
// ============================================================================

// Bits are sampled at the rising eth_mdc edge. After 32 ones, a frame is
// start 01, operation (01 write, 10 read), PHY, register, turnaround and 16
// data bits. For a read the PHY drives the second turnaround bit and the data
// from the falling edges before their sampling edges.
void PhyModel::observe_mdio(int64_t time_ps, int mdc, int mdio, Pins& pins)
{
    if (mdc == last_mdc_)
        return;
    last_mdc_ = mdc;
    if (!mdc) {
        if (reading_ && bits_ >= 15 && bits_ <= 31) {
            pins.mdio_drive = 1;
            pins.mdio_value = bits_ == 15 ? 0 : uint8_t((read_value_ >> (31 - bits_)) & 1);
        } else if (pins.mdio_drive) {
            pins.mdio_drive = 0;
            reading_ = false;
        }
        return;
    }
    int bit = mdio & 1;
    if (bits_ < 0) {
        if (bit) {
            ++ones_;
        } else {
            if (ones_ >= 32) {
                bits_ = 1;   // the start bit 0 was bit 0
                shift_ = 0;
            } else if (ones_ > 0) {
                mdio_errors.push_back("frame with " + std::to_string(ones_) + " preamble ones at " +
                                      std::to_string(time_ps / 1000000) + " us");
            }
            ones_ = 0;
        }
        return;
    }
    shift_ = (shift_ << 1) | uint32_t(bit);
    ++bits_;
    if (bits_ == 14) {
        // start, operation, PHY and register are in: 01 OP PPPPP RRRRR
        uint32_t head = shift_ & 0x3fff;
        int op = int(head >> 10) & 3;
        int index = int(head & 0x3ff);
        if ((head >> 12) != 1 || (op != 1 && op != 2)) {
            mdio_errors.push_back("bad start or operation " + hex(head, 4) + " at " +
                                  std::to_string(time_ps / 1000000) + " us");
            bits_ = -1;
            return;
        }
        reading_ = op == 2;
        if (reading_) {
            read_value_ = mdio_registers[size_t(index)];
            ++mdio_reads;
        }
        drive_from_ = index;
    }
    if (bits_ == 32) {
        if (!reading_) {
            if (((shift_ >> 16) & 3) != 2)
                mdio_errors.push_back("write turnaround not 10 at " + std::to_string(time_ps / 1000000) + " us");
            mdio_registers[size_t(drive_from_)] = uint16_t(shift_ & 0xffff);
            ++mdio_writes;
        }
        bits_ = -1;
        ones_ = 0;
    }
}

// ============================================================================
// Loopback self-test
// ============================================================================

namespace {

// Frames sent at the receive pins are taken back as if they were transmit
// pins. With late_sample the data is taken half a clock late, which must
// break every frame.
long loopback(bool late_sample, std::string& report)
{
    PhaseProfile drift;
    drift.points = {{0.0, 0.0}, {3000.0, 3200.0}, {6000.0, -2500.0}};
    int64_t origin = 10000;
    PhyModel phy(origin + 1300, origin + 2900, origin, drift, origin + 8000 * kCrossingPs);

    std::vector<int64_t> starts;
    for (int k = 0; k < 24; ++k) {
        std::vector<uint8_t> bytes(7, 0x55);
        bytes.push_back(0xd5);
        for (int i = 0; i < 60 + 37 * k; ++i)
            bytes.push_back(uint8_t(i * 29 + k));
        int64_t not_before = origin + (k < 12 ? 100 + 250 * k : 3000 + 20 * k) * kCrossingPs;
        phy.send(not_before, bytes, k == 5 ? 30 : -1);
    }

    // a late sample takes the pins 2.1 ns after each clock edge, past the
    // next data change
    Pins pins;
    int64_t pending_ps = kNever;
    int pending_clock = 0;
    // one frame is asked for while the next one is planned for later
    bool late_request = false;
    while (phy.next_ps() != kNever) {
        int64_t now = phy.next_ps();
        if (!late_request && now > origin + 2000 * kCrossingPs) {
            std::vector<uint8_t> bytes(7, 0x55);
            bytes.push_back(0xd5);
            bytes.resize(80, 0x3c);
            phy.send(now, bytes);
            late_request = true;
        }
        if (pending_ps < now) {
            phy.observe(pending_ps, pending_clock, pins.eth_rx_ctl, pins.eth_rxd);
            pending_ps = kNever;
        }
        int clock = pins.eth_rxc;
        phy.fire(pins);
        if (!late_sample) {
            phy.observe(now, pins.eth_rxc, pins.eth_rx_ctl, pins.eth_rxd);
        } else if (pins.eth_rxc != clock) {
            pending_ps = now + kEthHalfPs / 2 + 100;
            pending_clock = pins.eth_rxc;
        }
    }

    long errors = 0;
    if (phy.received.size() != phy.sent.size())
        ++errors;
    std::vector<PhyFrameSent> order = phy.sent;
    std::sort(order.begin(), order.end(),
              [](const PhyFrameSent& a, const PhyFrameSent& b) { return a.start_ps < b.start_ps; });
    errors += order[8].bytes.size() != 80 || order[8].start_ps > origin + 2010 * kCrossingPs;
    for (size_t k = 0; k < phy.received.size() && k < order.size(); ++k) {
        const PhyFrameSent& sent = order[k];
        const PhyFrameReceived& received = phy.received[k];
        errors += received.bytes != sent.bytes;
        errors += received.transmit_error != (sent.error_byte >= 0);
        errors += sent.start_ps < sent.not_before_ps;
        errors += k > 0 && received.gap_bytes < 12;
    }
    char line[200];
    std::snprintf(line, sizeof line,
                  "%s: %zu frames sent, %zu taken back, %ld errors, receive phase %.3f to %.3f ns, %zu clock errors\n",
                  late_sample ? "sampled half a clock late" : "loopback", phy.sent.size(), phy.received.size(), errors,
                  phy.receive_phase_min_ps / 1000.0, phy.receive_phase_max_ps / 1000.0, phy.txc_period_errors.size());
    report += line;
    errors += long(phy.txc_period_errors.size());
    if (!late_sample && (phy.receive_phase_min_ps > -2400 || phy.receive_phase_max_ps < 3100))
        ++errors;
    return errors;
}

}  // namespace

int phy_self_test()
{
    std::string report;
    long good = loopback(false, report);
    long bad = loopback(true, report);
    std::printf("%s", report.c_str());
    bool pass = good == 0 && bad > 0;
    std::printf("%s phy self-test\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}

}  // namespace tb
