// ============================================================================
// test_readout.cpp  Ethernet frames, registers, derandomizer and spy
// ============================================================================

#include <algorithm>
#include <string>
#include <vector>

#include "harness.h"
#include "reference.h"
#include "stimulus.h"

using stimulus::Plan;
using stimulus::Run;

namespace {

const dtbx::MacAddress kHost {{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};

// Non-reflected CRC-32 on bit-reversed bytes, then reflected, as IEEE 802.3 states it
uint32_t crc32_msb_first(const std::vector<uint8_t>& data)
{
    auto reverse = [](uint32_t value, int bits) {
        uint32_t result = 0;
        for (int bit = 0; bit < bits; ++bit)
            result |= ((value >> bit) & 1) << (bits - 1 - bit);
        return result;
    };
    uint32_t crc = 0xffffffffu;
    for (uint8_t byte : data) {
        crc ^= reverse(byte, 8) << 24;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
    }
    return ~reverse(crc, 32);
}

std::vector<uint8_t> bytes_of(const std::string& text)
{
    return std::vector<uint8_t>(text.begin(), text.end());
}

// Frame from preamble bytes, a body and its CRC
std::vector<uint8_t> framed(const std::vector<uint8_t>& body, int preamble = 7, uint8_t delimiter = 0xD5)
{
    std::vector<uint8_t> frame(size_t(preamble), 0x55);
    frame.push_back(delimiter);
    frame.insert(frame.end(), body.begin(), body.end());
    uint32_t crc = crc32_msb_first(body);
    for (int shift = 0; shift < 32; shift += 8)
        frame.push_back(uint8_t(crc >> shift));
    return frame;
}

std::vector<uint8_t> body_of(const dtbx::MacAddress& destination, const dtbx::MacAddress& source,
                             const std::vector<uint32_t>& words, size_t minimum = 60, uint16_t type = 0x88B5)
{
    std::vector<uint8_t> body(destination.begin(), destination.end());
    body.insert(body.end(), source.begin(), source.end());
    body.push_back(uint8_t(type >> 8));
    body.push_back(uint8_t(type));
    for (uint32_t word : words)
        for (int shift = 24; shift >= 0; shift -= 8)
            body.push_back(uint8_t(word >> shift));
    if (body.size() < minimum)
        body.resize(minimum, 0);
    return body;
}

std::string error_text(dtbx::FrameError error)
{
    return dtbx::frame_error_name(error);
}

dtbx::Operation read_of(uint16_t address)
{
    dtbx::Operation operation;
    operation.address = address;
    return operation;
}

dtbx::Operation write_of(uint16_t address, uint32_t data)
{
    dtbx::Operation operation;
    operation.write = true;
    operation.address = address;
    operation.data = data;
    return operation;
}

// Plan of idle links with accepts only, the count starting at 300
Plan accept_plan(const std::vector<int64_t>& accepts, int64_t length)
{
    Plan plan;
    plan.length = length;
    plan.accepts = accepts;
    plan.predict = false;
    return plan;
}

}  // namespace

// ----------------------------------------------------------------------------
// CRC-32 against published check values
// ----------------------------------------------------------------------------

TEST(crc32_check_values)
{
    const std::pair<std::string, uint32_t> checks[] = {
        {"123456789", 0xCBF43926u},
        {"", 0x00000000u},
        {"a", 0xE8B7BE43u},
        {"abc", 0x352441C2u},
        {"The quick brown fox jumps over the lazy dog", 0x414FA339u},
    };
    for (const auto& [text, value] : checks) {
        context.equal(harness::hex(dtbx::crc32(bytes_of(text)), 8), harness::hex(value, 8),
                      "CRC-32 of \"" + text + "\"");
        context.equal(harness::hex(crc32_msb_first(bytes_of(text)), 8), harness::hex(value, 8),
                      "test's own CRC-32 of \"" + text + "\"");
    }

    // Data followed by its CRC, least significant byte first, leaves the fixed residue
    std::vector<uint8_t> data = bytes_of("123456789");
    uint32_t crc = dtbx::crc32(data);
    for (int shift = 0; shift < 32; shift += 8)
        data.push_back(uint8_t(crc >> shift));
    context.equal(harness::hex(dtbx::crc32(data), 8), harness::hex(0x2144DF1Cu, 8), "CRC-32 residue");
}

// ----------------------------------------------------------------------------
// Request frame bytes (Interface Specification 2.1)
// ----------------------------------------------------------------------------

TEST(request_frame_layout)
{
    std::vector<dtbx::Operation> operations = {read_of(0x0000), write_of(0x0010, 600)};
    std::vector<uint8_t> frame = dtbx::request_frame(0x1234, operations, kHost);
    std::vector<uint32_t> words = {0x01001234u, 0x02000000u, 0x00000000u, 0x00000000u, 0x80000010u, 600u};
    std::vector<uint8_t> expected = framed(body_of(dtbx::kBoardAddress, kHost, words));
    context.equal(frame.size(), size_t(8 + 60 + 4), "request of two operations padded to 60 bytes");
    context.check(frame == expected, "request frame bytes: preamble, delimiter, addresses, EtherType 0x88B5, "
                                     "words most significant byte first, zero padding, CRC least significant byte first");
    for (size_t k = 0; k < 6; ++k)
        context.equal(int(frame[8 + k]), int(dtbx::kBoardAddress[k]), "destination byte " + std::to_string(k));
    context.equal(int(frame[8 + 12]), 0x88, "EtherType high byte");
    context.equal(int(frame[8 + 13]), 0xB5, "EtherType low byte");

    // 32 operations need no padding
    std::vector<dtbx::Operation> many(32, read_of(0x0004));
    std::vector<uint8_t> large = dtbx::request_frame(1, many, kHost, dtbx::kBroadcast, 1);
    context.equal(large.size(), size_t(1 + 1 + 14 + 4 * 66 + 4), "request of 32 operations, one preamble byte");
    dtbx::DecodedFrame decoded = dtbx::decode_received(large);
    context.equal(error_text(decoded.error), std::string("none"), "broadcast request of 32 operations is taken");
    context.equal(decoded.operations.size(), size_t(32), "operations decoded");
}

// ----------------------------------------------------------------------------
// Receive rule of a request (Interface Specification 2.1)
// ----------------------------------------------------------------------------

TEST(request_receive_rule)
{
    std::vector<uint32_t> good = {0x01000007u, 0x01000000u, 0x00000000u, 0x00000000u};
    auto verdict = [](const std::vector<uint8_t>& frame, bool error = false) {
        return error_text(dtbx::decode_received(frame, error).error);
    };
    for (int preamble = 0; preamble <= 8; ++preamble) {
        bool taken = preamble >= 1 && preamble <= 7;
        context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, good), preamble)),
                      std::string(taken ? "none" : "preamble"),
                      "preamble of " + std::to_string(preamble) + " bytes");
    }
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, good), 7, 0xD4)), std::string("delimiter"),
                  "delimiter other than 0xD5");
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, good)), true), std::string("receive_error"),
                  "frame with a receive error");
    context.equal(verdict(framed(body_of(dtbx::kBroadcast, kHost, good))), std::string("none"), "broadcast");
    dtbx::MacAddress other = dtbx::kBoardAddress;
    other[5] = 1;
    context.equal(verdict(framed(body_of(other, kHost, good))), std::string("address"), "another station's address");
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, good, 60, 0x0800))), std::string("ethertype"),
                  "another EtherType");
    std::vector<uint8_t> corrupt = framed(body_of(dtbx::kBoardAddress, kHost, good));
    corrupt[30] ^= 0x10;
    context.equal(verdict(corrupt), std::string("crc"), "one bit flipped");

    // Well-formed requests only
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, {0x02000007u, 0x01000000u, 0, 0}))),
                  std::string("kind"), "kind 2 received");
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, {0x01000007u, 0x00000000u}))),
                  std::string("count"), "count 0");
    std::vector<uint32_t> words = {0x01000007u, 33u << 24};
    words.resize(2 + 66, 0);
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, words))), std::string("count"), "count 33");
    context.equal(verdict(framed(body_of(dtbx::kBoardAddress, kHost, {0x01000007u, 0x03000000u, 0, 0, 0, 0}, 0))),
                  std::string("length"), "fewer words than the count needs");
    std::vector<uint32_t> trailing = good;
    trailing.push_back(0xdeadbeefu);
    dtbx::DecodedFrame decoded = dtbx::decode_received(framed(body_of(dtbx::kBoardAddress, kHost, trailing)));
    context.equal(error_text(decoded.error), std::string("none"), "trailing bytes after the last operation");
    context.equal(int(decoded.sequence), 7, "sequence of the request");
    std::vector<uint32_t> reserved = {0x01ff0007u, 0x01ffffffu, 0x7fff0010u, 0u};
    decoded = dtbx::decode_received(framed(body_of(dtbx::kBoardAddress, kHost, reserved)));
    context.equal(error_text(decoded.error), std::string("none"), "reserved bits of a request are ignored");
    if (context.equal(decoded.operations.size(), size_t(1), "operations"))
        context.equal(int(decoded.operations[0].address), 0x0010, "address of an operation with reserved bits set");
}

// ----------------------------------------------------------------------------
// Decoder of transmitted frames
// ----------------------------------------------------------------------------

TEST(transmitted_frame_decoder)
{
    std::vector<dtbx::Operation> operations = {read_of(0x0000), write_of(0x0014, 20)};
    operations[0].data = 0x44544258;
    operations[1].status = dtbx::kStatusTimeout;
    std::vector<uint8_t> reply = dtbx::ethernet_frame(kHost, dtbx::kBoardAddress, dtbx::reply_words(9, operations));
    dtbx::DecodedFrame decoded = dtbx::decode_transmitted(reply);
    context.equal(error_text(decoded.error), std::string("none"), "reply frame");
    context.equal(decoded.kind, 2, "reply kind");
    context.equal(int(decoded.sequence), 9, "reply sequence");
    if (context.equal(decoded.operations.size(), size_t(2), "reply operations")) {
        context.equal(harness::hex(decoded.operations[0].data, 8), harness::hex(0x44544258, 8), "read data");
        context.equal(int(decoded.operations[1].status), 1, "status field in bits 30:29");
        context.check(decoded.operations[1].write, "write bit");
    }
    std::vector<uint8_t> expected = framed(body_of(kHost, dtbx::kBoardAddress,
                                                   {0x02000009u, 0x02000000u, 0x00000000u, 0x44544258u,
                                                    0xA0000014u, 20u}));
    context.check(reply == expected, "reply bytes: status 1 of a write gives 0xA0000014");

    std::vector<uint32_t> event = {0xA0000005u, 0x00001234u, 0x10000000u, 0xF0000004u};
    decoded = dtbx::decode_transmitted(dtbx::ethernet_frame(dtbx::kBroadcast, dtbx::kBoardAddress,
                                                            dtbx::event_words(65535, event)));
    context.equal(error_text(decoded.error), std::string("none"), "event frame");
    context.equal(decoded.kind, 3, "event kind");
    context.equal(int(decoded.sequence), 65535, "event sequence");
    context.check(decoded.event == event, "event words from header 0 to the trailer");

    // Each error
    auto verdict = [](const std::vector<uint8_t>& frame) { return error_text(dtbx::decode_transmitted(frame).error); };
    std::vector<uint32_t> words = dtbx::reply_words(9, operations);
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, words), 6)), std::string("preamble"),
                  "six preamble bytes");
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, words), 7, 0x55)), std::string("preamble"),
                  "eight bytes of 0x55");
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, words, 59))), std::string("short"),
                  "59 bytes before the CRC");
    std::vector<uint8_t> flipped = reply;
    flipped[40] ^= 1;
    context.equal(verdict(flipped), std::string("crc"), "one bit flipped");
    context.equal(verdict(framed(body_of(kHost, kHost, words))), std::string("address"), "source not the board");
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, words, 60, 0x88B6))), std::string("ethertype"),
                  "EtherType");
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, dtbx::request_words(1, operations)))),
                  std::string("kind"), "request kind transmitted");
    std::vector<uint32_t> changed = words;
    changed[0] |= 0x00010000u;
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, changed))), std::string("reserved"),
                  "word 0 bits 23:16");
    changed = words;
    changed[4] |= 0x00100000u;
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, changed))), std::string("reserved"),
                  "operation bits 28:16");
    changed = words;
    changed[1] = 0;
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, changed))), std::string("count"), "count 0");
    changed = words;
    changed[1] = 20u << 24;
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, changed))), std::string("length"),
                  "count beyond the frame");
    std::vector<uint8_t> padded = body_of(kHost, dtbx::kBoardAddress, words);
    padded[58] = 1;
    context.equal(verdict(framed(padded)), std::string("padding"), "padding not zero");
    std::vector<uint32_t> bad_event = dtbx::event_words(1, event);
    bad_event.back() = 0xF0000005u;
    context.equal(verdict(framed(body_of(kHost, dtbx::kBoardAddress, bad_event))), std::string("length"),
                  "trailer word count differs from the header counts");
}

// ----------------------------------------------------------------------------
// Register map and access rules (Interface Specification 3)
// ----------------------------------------------------------------------------

TEST(register_map)
{
    dtbx::RegisterFile registers;
    const std::pair<uint16_t, uint32_t> resets[] = {
        {0x0000, 0x44544258u}, {0x0004, 0x00020000u}, {0x0008, 0u}, {0x0010, 500u}, {0x0014, 16u},
        {0x0018, 1u}, {0x001C, 0u}, {0x0020, 0u}, {0x0024, 0u}, {0x0028, 0u}, {0x0030, 0u}, {0x0034, 0u},
        {0x0100, 0xFFFFFFFFu}, {0x0104, 0xFFFFFFFFu}, {0x0108, 0xFFFFFFFFu}, {0x010C, 0xFFFFFFFFu},
        {0x0110, 0xFFFFFFFFu}, {0x0114, 0xFFFFFFFFu}, {0x0040, 0u}, {0x0050, 0u}, {0x0200, 0u}, {0x0250, 0u},
        {0x1000, 0u}, {0x12F4, 0u}, {0x2000, 0u}, {0x2004, 0u}, {0x2100, 0u}, {0x210C, 0u}, {0x4000, 0u},
        {0x42FC, 0u}, {0x8000, 0u}, {0x8FFC, 0u},
    };
    for (const auto& [address, value] : resets) {
        dtbx::Operation done = registers.execute(read_of(address));
        context.equal(int(done.status), 0, "read of " + harness::hex(address, 4) + " status ok");
        context.equal(harness::hex(done.data, 8), harness::hex(value, 8), "reset value of " + harness::hex(address, 4));
    }

    // Names at a few addresses
    const std::pair<uint16_t, const char*> names[] = {
        {0x0050, "ETH_COUNT_events_sent"}, {0x0224, "LINK_COUNT_1_missing"}, {0x0250, "LINK_COUNT_2_relock"},
        {0x1014, "ENGINE_COUNT_0_late"}, {0x12F4, "ENGINE_COUNT_23_late"}, {0x2004, "VOTE_COUNT_duplicates"},
        {0x210C, "READOUT_COUNT_overflows"}, {0x42FC, "WIRE_RATE_2_63"}, {0x010C, "WIRE_ENABLE_1_HI"},
        {0x8FFC, "SPY_DATA_1023"},
    };
    for (const auto& [address, name] : names) {
        dtbx::RegisterInfo info;
        if (context.check(dtbx::register_info(address, info), harness::hex(address, 4) + " in the map"))
            context.equal(info.name, std::string(name), "name at " + harness::hex(address, 4));
    }

    // Every address outside the table returns status address
    const uint16_t outside[] = {0x0002, 0x002C, 0x0038, 0x0054, 0x0118, 0x0214, 0x0260, 0x1018, 0x1300, 0x2008,
                                0x2110, 0x4300, 0x9000, 0xFFFC};
    for (uint16_t address : outside) {
        dtbx::Operation done = registers.execute(write_of(address, 5));
        context.equal(int(done.status), 2, "write to " + harness::hex(address, 4) + " outside the map");
        done = registers.execute(read_of(address));
        context.equal(int(done.status), 2, "read of " + harness::hex(address, 4) + " outside the map");
    }
    int mapped = 0;
    for (uint32_t address = 0; address < 0x10000; address += 4) {
        dtbx::RegisterInfo info;
        mapped += dtbx::register_info(uint16_t(address), info) ? 1 : 0;
    }
    context.equal(mapped, 13 + 5 + 6 + 15 + 144 + 2 + 4 + 192 + 1024, "registers in the map");
}

TEST(register_access_rules)
{
    dtbx::RegisterFile registers;

    // Read-only writes are ignored with status ok, write-only reads return zero
    dtbx::Operation done = registers.execute(write_of(0x0000, 0x12345678));
    context.equal(int(done.status), 0, "write to ID status ok");
    context.equal(harness::hex(done.data, 8), harness::hex(0x12345678, 8), "reply of a write carries the written data");
    context.equal(harness::hex(registers.execute(read_of(0x0000)).data, 8), harness::hex(0x44544258, 8),
                  "ID unchanged");
    registers.execute(write_of(0x0008, 0x11));
    context.equal(registers.execute(read_of(0x0008)).data, 0u, "SOFT_RESET reads zero");
    context.equal(registers.soft_reset, 0x11u, "SOFT_RESET bits taken, engine and eth_rx");
    registers.execute(write_of(0x0028, 2));
    context.equal(registers.ecc_inject.size(), size_t(1), "ECC_INJECT write taken");
    context.equal(registers.execute(read_of(0x0028)).data, 0u, "ECC_INJECT reads zero");

    // Field widths and the design's use of them
    registers.execute(write_of(0x0010, 0x1234));
    context.equal(registers.execute(read_of(0x0010)).data, 0x234u, "ACCEPT_LATENCY keeps bits 11:0");
    registers.execute(write_of(0x0014, 40));
    context.equal(registers.execute(read_of(0x0014)).data, 40u, "WINDOW keeps bits 5:0");
    context.equal(registers.design_config().window, 32, "WINDOW above 32 used as 32");
    registers.execute(write_of(0x0014, 0));
    context.equal(registers.design_config().window, 1, "WINDOW 0 used as 1");
    registers.execute(write_of(0x0018, 0x10000));
    context.equal(registers.design_config().rate_gate_orbits, 1, "RATE_GATE 0 used as 1");
    registers.execute(write_of(0x0104, 0x7fffffff));
    context.equal(harness::hex(registers.design_config().wire_enable[0], 16), harness::hex(0x7fffffffffffffffull, 16),
                  "WIRE_ENABLE_0_HI is channels 63..32");

    // Spy arm bit clears itself
    registers.execute(write_of(0x0020, (5u << 12) | 17));
    registers.execute(write_of(0x001C, 4 | 3));
    context.equal(registers.execute(read_of(0x001C)).data, 3u, "SPY_CONTROL arm bit self-clearing");
    context.equal(registers.execute(read_of(0x0024)).data, 1u, "SPY_STATUS armed");
    context.equal(registers.spy.start, (5u << 12) | 17, "spy takes SPY_START at the arm");

    // MDIO command ends before the next operation
    registers.phy_registers[3 * 32 + 2] = 0x0141;
    registers.execute(write_of(0x0030, (1u << 26) | (3u << 21) | (2u << 16)));
    context.equal(harness::hex(registers.execute(read_of(0x0034)).data, 8), harness::hex(0x0141, 8),
                  "MDIO read data, not busy");
    registers.execute(write_of(0x0030, (3u << 21) | (4u << 16) | 0xbeef));
    context.equal(int(registers.phy_registers[3 * 32 + 4]), 0xbeef, "MDIO write reaches the PHY register");

    // Domains without a clock or in reset time out and apply nothing
    dtbx::Output output;
    output.links[1].missing = 9;
    output.engines[4].late = 3;
    dtbx::RegisterFile loaded(output);
    loaded.engine_available = false;
    done = loaded.execute(read_of(0x0224));
    context.equal(int(done.status), 1, "engine register read while the engine domain is in reset");
    context.equal(done.data, 0u, "read data of a timed-out read");
    done = loaded.execute(write_of(0x0014, 7));
    context.equal(int(done.status), 1, "engine register write while the engine domain is in reset");
    loaded.engine_available = true;
    context.equal(loaded.execute(read_of(0x0014)).data, 16u, "timed-out write never applied");
    context.equal(loaded.execute(read_of(0x0224)).data, 9u, "timed-out read cleared nothing");
    context.equal(loaded.execute(read_of(0x1094)).data, 3u, "ENGINE_COUNT_4_late");
    loaded.rx_available[2] = false;
    context.equal(int(loaded.execute(read_of(0x4204)).status), 1, "WIRE_RATE_2 with rx2 in reset");
    context.equal(int(loaded.execute(read_of(0x4104)).status), 0, "WIRE_RATE_1 unaffected");
    context.equal(int(loaded.execute(read_of(0x0000)).status), 0, "eth register unaffected");
}

TEST(counter_reads)
{
    dtbx::Output output;
    output.links[2].bad = int64_t(1) << 33;
    output.links[0].relocks = 2;
    output.vote.primitives = 11;
    output.readout.overflows = 4;
    output.rates.push_back(dtbx::RateGate{1, 5000, {}});
    output.rates.back().counts[63] = 77;
    dtbx::RegisterFile registers(output);
    context.equal(harness::hex(registers.execute(read_of(0x0240)).data, 8), harness::hex(0xFFFFFFFFu, 8),
                  "LINK_COUNT_2_bad saturates at 2^32 - 1");
    context.equal(registers.execute(read_of(0x0240)).data, 0u, "counter cleared by its read");
    context.equal(registers.execute(read_of(0x0210)).data, 2u, "LINK_COUNT_0_relock");
    context.equal(registers.execute(read_of(0x2000)).data, 11u, "VOTE_COUNT_primitives");
    context.equal(registers.execute(read_of(0x210C)).data, 4u, "READOUT_COUNT_overflows");
    context.equal(registers.execute(read_of(0x41FC)).data, 77u, "WIRE_RATE_1_63");
    context.equal(registers.execute(read_of(0x41FC)).data, 77u, "wire rates are not cleared by a read");
    context.equal(registers.peek(0x2000), 0u, "VOTE_COUNT_primitives after its read");

    registers.eth.replies_sent = 3;
    context.equal(registers.execute(read_of(0x004C)).data, 3u, "ETH_COUNT_replies_sent");
    context.equal(registers.execute(read_of(0x004C)).data, 0u, "ETH_COUNT cleared by its read");
}

// ----------------------------------------------------------------------------
// Requests, replies and event frames through the Ethernet unit
// ----------------------------------------------------------------------------

TEST(request_reply_frames)
{
    dtbx::RegisterFile registers;
    dtbx::EthernetPort port(registers);
    context.check(port.event_destination() == dtbx::kBroadcast, "events go to the broadcast address before any request");

    std::vector<dtbx::Operation> operations = {write_of(0x0014, 24), read_of(0x0014), read_of(0x0040),
                                               read_of(0x0100 + 0x40)};
    context.check(port.receive(dtbx::request_frame(0xBEEF, operations, kHost)) == dtbx::Intake::kTaken,
                  "request taken");
    std::vector<uint8_t> broken = dtbx::request_frame(1, operations, kHost);
    broken.back() ^= 0x80;
    context.check(port.receive(broken) == dtbx::Intake::kDiscarded, "frame with a bad CRC discarded");
    context.check(port.receive(dtbx::request_frame(2, operations, kHost), false, true) == dtbx::Intake::kLost,
                  "request that finds the eth_rx FIFO full");
    std::vector<std::vector<uint8_t>> replies = port.execute();
    if (!context.equal(replies.size(), size_t(1), "replies"))
        return;
    dtbx::DecodedFrame reply = dtbx::decode_transmitted(replies[0]);
    context.equal(error_text(reply.error), std::string("none"), "reply frame");
    context.check(reply.destination == kHost, "reply leaves for the request's source");
    context.equal(int(reply.sequence), 0xBEEF, "reply carries the request's sequence");
    if (context.equal(reply.operations.size(), size_t(4), "reply operations in order")) {
        context.equal(reply.operations[0].data, 24u, "write data echoed");
        context.equal(reply.operations[1].data, 24u, "WINDOW read back");
        context.equal(reply.operations[2].data, 1u, "ETH_COUNT_frames_taken at the time of the read");
        context.equal(int(reply.operations[3].status), 2, "0x0140 is outside the map");
        context.equal(reply.operations[3].data, 0u, "read data of an address error");
    }
    context.equal(registers.execute(read_of(0x0044)).data, 1u, "ETH_COUNT_frames_discarded");
    context.equal(registers.execute(read_of(0x0048)).data, 1u, "ETH_COUNT_requests_lost");
    context.equal(registers.execute(read_of(0x004C)).data, 1u, "ETH_COUNT_replies_sent");

    // Event frames go to the last request's source
    dtbx::Event event;
    event.words = {0xA0000000u, 0u, 0x10000000u, 0xF0000004u};
    event.sequence = 4;
    dtbx::DecodedFrame frame = dtbx::decode_transmitted(port.event_frame(event));
    context.equal(error_text(frame.error), std::string("none"), "event frame");
    context.check(frame.destination == kHost, "event frame leaves for the source of the last request taken");
    context.equal(int(frame.sequence), 4, "event frame sequence");
    context.equal(registers.execute(read_of(0x0050)).data, 1u, "ETH_COUNT_events_sent");

    // eth_rx reset loses the waiting requests, eth reset also restarts the counters
    port.receive(dtbx::request_frame(3, operations, kHost));
    port.eth_rx_reset();
    context.equal(port.execute().size(), size_t(0), "request waiting at an eth_rx reset is lost");
    port.receive(dtbx::request_frame(4, {write_of(0x0018, 9)}, kHost));
    registers.execute(write_of(0x0018, 5));
    registers.spy.armed = 0;
    registers.spy.first = 10;
    registers.spy.captured = 1024;
    registers.spy.words[3] = 0x1234u;
    registers.spy.known[3] = true;
    port.eth_reset();
    context.equal(port.execute().size(), size_t(0), "request waiting at an eth reset is lost");
    context.check(port.event_destination() == dtbx::kBroadcast, "event destination after an eth reset");
    context.equal(registers.execute(read_of(0x0018)).data, 1u, "RATE_GATE back to its reset value");
    context.equal(registers.execute(read_of(0x0040)).data, 0u, "ETH_COUNT cleared by the eth reset");
    context.equal(registers.execute(read_of(0x0024)).data, 4u, "SPY_STATUS kept over an eth reset");
    context.equal(registers.execute(read_of(0x800c)).data, 0x1234u, "SPY_DATA kept over an eth reset");
    context.equal(registers.execute(read_of(0x0014)).data, 24u, "engine register kept over an eth reset");
}

// ----------------------------------------------------------------------------
// Readout counters and ECC (Design Specification 12)
// ----------------------------------------------------------------------------

TEST(readout_ecc_counters)
{
    Plan plan = accept_plan({1700, 2400}, 3000);
    const int64_t c = 1200, t = c + 3;
    plan.hits.push_back({0, 3, 8 * t + 2});
    plan.hits.push_back({1, 5, 8 * (t + 2) + 4});
    plan.config.memory_errors.push_back({0, t, 1ull << 7});
    plan.config.memory_errors.push_back({0, t + 2, 3ull << 20});

    // Timed ECC_INJECT: single error in the slot written at phase 0 of 1908, frame 1900
    const int64_t inject = 1908;
    plan.config.writes.push_back({inject, 0x0028, 1});
    plan.hits.push_back({2, 6, 8 * 1900 + 1});
    Run run = stimulus::execute(plan);
    if (!context.equal(run.output.events.size(), size_t(2), "events"))
        return;

    const auto& first = run.output.events[0].words;
    context.equal(int(first[2] & 255), 3, "flags: corrected and uncorrected (bits 0 and 1)");
    context.equal(int((first[2] >> 16) & 255), 1, "the slot with two errors gives no hit");
    context.equal(harness::hex(first[3], 8), harness::hex(reference::hit_word(0, 3, int(t - plan.orbit), 2), 8),
                  "corrected hit");
    const auto& second = run.output.events[1].words;
    context.equal(int(second[2] & 255), 1, "injected single error corrected and flagged");
    context.equal(int((second[2] >> 16) & 255), 1, "hit of the injected slot kept");

    dtbx::RegisterFile registers(run.output, plan.config);
    context.equal(registers.execute(read_of(0x2100)).data, 2u, "READOUT_COUNT_events_built");
    context.equal(registers.execute(read_of(0x2104)).data, 2u, "READOUT_COUNT_ecc_corrected");
    context.equal(registers.execute(read_of(0x2108)).data, 1u, "READOUT_COUNT_ecc_uncorrected");
    context.equal(registers.execute(read_of(0x210C)).data, 0u, "READOUT_COUNT_overflows");

    // Double injection: the hit is lost and flagged
    plan.config.writes.back().data = 3;
    run = stimulus::execute(plan);
    if (context.equal(run.output.events.size(), size_t(2), "events with a double injection")) {
        const auto& words = run.output.events[1].words;
        context.equal(int(words[2] & 255), 2, "injected double error flagged");
        context.equal(int((words[2] >> 16) & 255), 0, "hit of the injected slot dropped");
    }
}

// ----------------------------------------------------------------------------
// Timed writes (Interface Specification 4.2)
// ----------------------------------------------------------------------------

TEST(timed_register_writes)
{
    Plan plan = accept_plan({2000, 2600}, 11100);
    const int channel = 16 + 3;
    for (int64_t index = 350; index < 3000; index += 7)
        plan.hits.push_back({1, 3, 8 * index + 2});
    const int64_t masked_from = 1500;
    plan.config.writes.push_back({masked_from, 0x0100, ~(1u << channel)});
    plan.config.writes.push_back({2300, 0x0014, 40});
    plan.config.writes.push_back({2300, 0x0010, 700});
    plan.config.writes.push_back({1000, 0x0018, 2});
    Run run = stimulus::execute(plan);

    // The mask applies to the hits of frames read after its crossing begins,
    // frames f with f + 7 at or after it (section 7.1)
    int64_t masked = 0;
    for (const stimulus::Sent& sent : run.sent)
        if (sent.link == 0 && sent.frame + 7 >= masked_from && sent.frame < plan.length - 8)
            ++masked;
    context.equal(run.output.links[0].masked, masked, "hits masked from the frame read at the write");

    // Window and latency in force at each accept
    if (context.equal(run.output.events.size(), size_t(2), "events")) {
        const dtbx::Event& early = run.output.events[0];
        const dtbx::Event& late = run.output.events[1];
        context.equal(early.crossing, int64_t(1500), "first accept uses the reset latency");
        context.equal(int(early.words[2] >> 24), 16, "first accept uses the reset window");
        context.equal(late.crossing, int64_t(1900), "second accept uses the written latency");
        context.equal(int(late.words[2] >> 24), 32, "second accept uses the written window, 40 as 32");
    }

    // RATE_GATE reaches the link at the start of its next gate
    std::vector<int64_t> ends;
    for (const dtbx::RateGate& gate : run.output.rates)
        if (gate.link == 0)
            ends.push_back(gate.end_frame);
    std::vector<int64_t> expected = {300 + 3564, 300 + 3 * 3564};
    context.check(ends == expected, "link 0 gates end at 3864 and 10992 (gate of one orbit, then two)");

    // Final values through the registers
    dtbx::RegisterFile registers(run.output, plan.config);
    context.equal(registers.execute(read_of(0x0014)).data, 40u, "WINDOW after the run");
    context.equal(registers.execute(read_of(0x0018)).data, 2u, "RATE_GATE after the run");

    // An eth reset returns RATE_GATE to one orbit before the gate at 3864 starts
    plan.config.eth_resets.push_back({4000, 4010});
    run = stimulus::execute(plan);
    ends.clear();
    for (const dtbx::RateGate& gate : run.output.rates)
        if (gate.link == 0)
            ends.push_back(gate.end_frame);
    expected = {300 + 3564, 300 + 2 * 3564, 300 + 3 * 3564};
    context.check(ends == expected, "link 0 gates of one orbit after the eth reset");

    plan.config.writes = {{1000, 0x0008, 1}};
    bool refused = false;
    try {
        stimulus::execute(plan);
    } catch (const std::exception&) {
        refused = true;
    }
    context.check(refused, "a timed SOFT_RESET write is refused");
}

// ----------------------------------------------------------------------------
// Accept queue and derandomizer (Design Specification 12.2)
// ----------------------------------------------------------------------------

TEST(accept_queue_full)
{
    std::vector<int64_t> accepts;
    for (int64_t k = 0; k < 6; ++k)
        accepts.push_back(1500 + k);
    Plan plan = accept_plan(accepts, 2200);
    Run run = stimulus::execute(plan);
    const auto& events = run.output.events;
    if (!context.equal(events.size(), size_t(6), "events, one per accept"))
        return;
    for (size_t k = 0; k < 6; ++k) {
        context.equal(events[k].number, uint32_t(k), "event number " + std::to_string(k));
        context.equal(harness::hex(events[k].words[0], 8), harness::hex(0xA0000000u | uint32_t(k), 8),
                      "header 0 of event " + std::to_string(k));
    }

    // Five accepts wait or build, the sixth finds the queue of four full
    for (size_t k = 0; k < 5; ++k)
        context.check(!events[k].truncated && (events[k].words[2] & 4) == 0,
                      "event " + std::to_string(k) + " built in full");
    const dtbx::Event& last = events[5];
    context.check(last.truncated, "sixth event short");
    context.equal(last.words.size(), size_t(4), "short event: three headers and the trailer");
    if (last.words.size() == 4) {
        context.equal(harness::hex(last.words[2], 8), harness::hex(0x10000004u, 8),
                      "short event header 2: W, counts zero, flag 2");
        context.equal(harness::hex(last.words[3], 8), harness::hex(0xF0000004u, 8), "short event trailer");
    }
    for (size_t k = 1; k < 6; ++k)
        context.check(events[k].taken > events[k - 1].written, "builder takes accepts in order, one at a time");
    context.equal(run.output.readout.overflows, int64_t(1), "overflow counted");
    context.equal(run.output.readout.events_built, int64_t(6), "events built, the short one included");
}

TEST(derandomizer_overflow)
{
    // Nothing drains, events of four words fill the 2,048 words
    std::vector<int64_t> accepts;
    for (int64_t k = 0; k < 520; ++k)
        accepts.push_back(1000 + k);
    Plan plan = accept_plan(accepts, 1700);
    plan.config.drain = dtbx::DrainMode::kSchedule;
    plan.config.builder_cycles = 2;
    Run run = stimulus::execute(plan);

    // Full while 2,048 - 4k words hold the largest event of W = 16 (83 words)
    const int full = 492, written = 512;
    const auto& events = run.output.events;
    if (!context.equal(events.size(), size_t(written), "events written until the last four words are used"))
        return;
    int truncated = 0;
    for (const dtbx::Event& event : events)
        truncated += event.truncated ? 1 : 0;
    context.equal(truncated, written - full, "short events once the largest event no longer fits");
    context.check(!events[full - 1].truncated && events[full].truncated, "first short event is number 492");
    context.equal(run.output.dropped_accepts.size(), size_t(520 - written), "accepts dropped outright");
    if (!run.output.dropped_accepts.empty())
        context.equal(run.output.dropped_accepts.front(), int64_t(1000 + written), "first accept dropped");
    context.equal(run.output.readout.overflows, int64_t(520 - full), "overflows: short events and dropped accepts");
    for (const dtbx::Event& event : events)
        if (event.left >= 0 && context.check(false, "an event left with no drain"))
            break;

    // The same accepts drain at once
    plan.config.drain = dtbx::DrainMode::kImmediate;
    run = stimulus::execute(plan);
    context.equal(run.output.events.size(), size_t(520), "events with the immediate drain");
    context.equal(run.output.readout.overflows, int64_t(0), "no overflow with the immediate drain");
    int64_t sequence = 0;
    for (const dtbx::Event& event : run.output.events)
        if (!context.equal(int64_t(event.sequence), sequence++, "event frame sequence in order"))
            break;

    // At line rate a 4-word event takes 84 bytes with its gap, 54 engine cycles, against 2 per accept
    plan.config.drain = dtbx::DrainMode::kLineRate;
    run = stimulus::execute(plan);
    int64_t left = 0, short_events = 0;
    for (const dtbx::Event& event : run.output.events) {
        left += event.left >= 0 ? 1 : 0;
        short_events += event.truncated ? 1 : 0;
    }
    context.equal(left, int64_t(run.output.events.size()), "every event leaves at line rate");
    context.check(short_events > 0, "line rate cannot keep up with an accept every crossing");
    for (size_t k = 1; k < run.output.events.size(); ++k)
        if (!context.check(run.output.events[k].left - run.output.events[k - 1].left >= 54,
                           "events leave one frame time apart"))
            break;
}

TEST(derandomizer_word_reads)
{
    // 492 events of four words leave 80 words, three short of the largest
    // event at W = 16, until three words of the first event are read
    std::vector<int64_t> accepts;
    for (int64_t k = 0; k < 494; ++k)
        accepts.push_back(1000 + k);
    Plan plan = accept_plan(accepts, 1700);
    plan.config.drain = dtbx::DrainMode::kSchedule;
    plan.config.builder_cycles = 2;
    const int64_t taken = 2 * (1000 + 492 + 3);
    plan.config.drain_cycles = {0, 0, taken + 7};
    Run run = stimulus::execute(plan);
    const auto& events = run.output.events;
    if (!context.equal(events.size(), size_t(494), "events"))
        return;
    context.check(!events[491].truncated && !events[492].truncated,
                  "three words read of a partly read event make room for the largest event");
    context.check(events[493].truncated, "the next event is short");
    context.equal(events[0].left, int64_t(-1), "an event with a word unread does not leave");

    // A read that reaches the room after the builder compares it is too late
    plan.config.drain_cycles = {0, 0, taken + 8};
    run = stimulus::execute(plan);
    if (context.equal(run.output.events.size(), size_t(494), "events with the late read"))
        context.check(run.output.events[492].truncated, "read counted eight cycles after the take: short event");
}

// ----------------------------------------------------------------------------
// eth reset alone (Design Specification 14.1)
// ----------------------------------------------------------------------------

TEST(eth_reset_events)
{
    std::vector<int64_t> accepts;
    for (int64_t k = 0; k < 6; ++k)
        accepts.push_back(1500 + 100 * k);
    Plan plan = accept_plan(accepts, 2400);
    const int64_t taken = 2 * (1700 + 3);
    plan.config.eth_resets.push_back({taken + 10, taken + 40});
    Run run = stimulus::execute(plan);
    const auto& events = run.output.events;
    if (!context.equal(events.size(), size_t(6), "events"))
        return;
    context.equal(events[2].taken, taken, "third accept taken three crossings after its word");
    const int expected[] = {0, 1, -1, 0, 1, 2};
    for (size_t k = 0; k < 6; ++k)
        context.equal(events[k].sequence, expected[k],
                      "event " + std::to_string(k) + " frame sequence (lost while written, restart after the reset)");
    context.equal(run.output.readout.events_built, int64_t(6), "the engine side counts every event built");

    // Events waiting in the derandomizer at the reset are lost. The first
    // event is read at once and every later read waits until after the reset.
    plan.config.drain = dtbx::DrainMode::kSchedule;
    plan.config.drain_cycles.assign(events[0].words.size(), 0);
    plan.config.drain_cycles.resize(plan.config.drain_cycles.size() + 6 * 83, taken + 200);
    plan.config.eth_resets = {{taken + 100, taken + 110}};
    run = stimulus::execute(plan);
    if (context.equal(run.output.events.size(), size_t(6), "events with a held drain")) {
        const int held[] = {0, -1, -1, 0, 1, 2};
        for (size_t k = 0; k < 6; ++k)
            context.equal(run.output.events[k].sequence, held[k],
                          "event " + std::to_string(k) + " sequence, events held in the FIFO lost");
    }
}

// ----------------------------------------------------------------------------
// Spy (Interface Specification 3)
// ----------------------------------------------------------------------------

TEST(spy_capture)
{
    Plan plan;
    plan.length = 5200;
    plan.predict = false;
    for (int64_t index = 350; index < 5000; index += 5)
        plan.hits.push_back({int(index % 4), int(index % 48), 8 * index + 3});
    plan.links[1].lost.push_back({4300, 4310});
    Run run = stimulus::execute(plan);

    // Link 0 runs from the orbit frame at 300, orbit 1 crossing 100 is frame 3964
    dtbx::SpyCapture capture = dtbx::spy_capture(run.frames, run.output, 0, (1u << 12) | 100, 1000);
    if (context.equal(capture.first, int64_t(3964), "link capture starts at orbit 1, crossing 100")) {
        context.equal(capture.captured, 1024, "frames captured");
        int known = 0;
        bool same = true;
        for (int i = 0; i < 1024; ++i) {
            const auto& lanes = run.frames[0][size_t(3964 + i)].lanes;
            uint32_t word = (uint32_t(lanes[3]) << 24) | (uint32_t(lanes[2]) << 16) | (uint32_t(lanes[1]) << 8) |
                            lanes[0];
            same = same && capture.words[size_t(i)] == word;
            known += capture.known[size_t(i)] ? 1 : 0;
        }
        context.check(same, "captured words are the lane bytes, lane 3 in bits 31:24");
        context.equal(known, 1024, "every frame of a running link known");
    }
    context.equal(dtbx::spy_capture(run.frames, run.output, 0, (1u << 12) | 100, 3964).first, int64_t(-1),
                  "armed after the start frame, no capture");
    context.equal(dtbx::spy_capture(run.frames, run.output, 2, 5, 0).first, int64_t(305),
                  "link 2 capture at orbit 0, crossing 5");

    // Link 1 loses frames from 4300 and searches until the end
    capture = dtbx::spy_capture(run.frames, run.output, 1, (0u << 12) | 3300, 1000);
    if (context.equal(capture.first, int64_t(3600), "link 1 capture at orbit 0, crossing 3300")) {
        int unknown = 0;
        for (int i = 0; i < 1024; ++i)
            unknown += capture.known[size_t(i)] ? 0 : 1;
        context.equal(unknown, 3600 + 1024 - 4300, "frames from the loss on are unknown while the link searches");
    }

    // Primitive stream by the count: orbit flag in bit 30 at the orbit start
    capture = dtbx::spy_capture(run.frames, run.output, 3, 3400, 0);
    if (context.equal(capture.first, int64_t(3700), "primitive capture at orbit 0, crossing 3400")) {
        int orbit = 3864 - 3700;
        context.equal(int(capture.words[size_t(orbit)] >> 30), 1, "orbit flag of the period at the orbit start");
        const dtbx::OutputFrame& frame = run.output.frames[3710];
        context.equal(harness::hex(capture.words[10], 8),
                      harness::hex((frame.valid ? 1u << 31 : 0u) | frame.word, 8),
                      "captured {valid, orbit, 6'h0, word}");
    }

    // Through the registers
    dtbx::RegisterFile registers(run.output);
    registers.spy = dtbx::spy_capture(run.frames, run.output, 0, (1u << 12) | 100, 1000);
    context.equal(registers.execute(read_of(0x0024)).data, 4u, "SPY_STATUS done");
    context.equal(registers.execute(read_of(0x8004)).data, registers.spy.words[1], "SPY_DATA_1");
}

// ----------------------------------------------------------------------------
// Event frames of a run through the Ethernet unit
// ----------------------------------------------------------------------------

TEST(event_frames_from_run)
{
    Plan plan = accept_plan({1700, 1701, 2400}, 3000);
    for (int k = 0; k < 8; ++k)
        plan.hits.push_back({k % 4, 5 * k + 1, 8 * (1205 + k) + 3});
    plan.config.eth_resets.push_back({2 * 2000, 2 * 2000 + 20});
    Run run = stimulus::execute(plan);
    if (!context.equal(run.output.events.size(), size_t(3), "events"))
        return;

    dtbx::RegisterFile registers(run.output, plan.config);
    dtbx::EthernetPort port(registers);
    const int sequences[] = {0, 1, 0};
    for (size_t k = 0; k < 3; ++k) {
        const dtbx::Event& event = run.output.events[k];
        if (!context.equal(event.sequence, sequences[k], "event frame sequence " + std::to_string(k)))
            continue;
        if (k == 2) {
            port.eth_reset();
            port.receive(dtbx::request_frame(1, {read_of(0x0000)}, kHost));
        }
        std::vector<uint8_t> bytes = port.event_frame(event);
        dtbx::DecodedFrame frame = dtbx::decode_transmitted(bytes);
        context.equal(error_text(frame.error), std::string("none"), "event frame " + std::to_string(k));
        context.check(frame.event == event.words, "event words carried in order");
        context.equal(int(frame.sequence), sequences[k], "sequence in word 0");
        context.check(frame.destination == (k == 2 ? kHost : dtbx::kBroadcast),
                      "destination broadcast before any request, then the request's source");
        size_t needed = 14 + 4 * (1 + event.words.size());
        context.equal(frame.length, std::max<size_t>(needed, 60), "frame length, padded to 60 bytes");
    }
    context.equal(int((run.output.events[0].words[2] >> 16) & 255), 8, "hits in the first event");
    context.equal(registers.execute(read_of(0x0050)).data, 1u, "ETH_COUNT_events_sent since the eth reset");
}
