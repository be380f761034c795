// ============================================================================
// ethernet.cpp  Ethernet frames, CRC-32 and request intake
// ============================================================================

#include <stdexcept>

#include "dtbx/model.h"

namespace dtbx {

namespace {

constexpr int     kHeaderBytes  = 14;
constexpr int     kCrcBytes     = 4;
constexpr uint8_t kPreambleByte = 0x55;
constexpr uint8_t kDelimiter    = 0xD5;

uint32_t word_at(const std::vector<uint8_t>& bytes, size_t offset)
{
    return (uint32_t(bytes[offset]) << 24) | (uint32_t(bytes[offset + 1]) << 16) |
           (uint32_t(bytes[offset + 2]) << 8) | uint32_t(bytes[offset + 3]);
}

// Bytes from the destination address to the CRC, CRC checked, or an error
FrameError frame_body(const std::vector<uint8_t>& bytes, int min_preamble, int max_preamble,
                      std::vector<uint8_t>& body)
{
    size_t preamble = 0;
    while (preamble < bytes.size() && bytes[preamble] == kPreambleByte)
        ++preamble;
    if (preamble < size_t(min_preamble) || preamble > size_t(max_preamble))
        return FrameError::kPreamble;
    if (preamble >= bytes.size() || bytes[preamble] != kDelimiter)
        return FrameError::kDelimiter;
    body.assign(bytes.begin() + long(preamble) + 1, bytes.end());
    if (body.size() < size_t(kHeaderBytes + kCrcBytes))
        return FrameError::kShort;
    size_t length = body.size() - kCrcBytes;
    uint32_t sent = uint32_t(body[length]) | (uint32_t(body[length + 1]) << 8) |
                    (uint32_t(body[length + 2]) << 16) | (uint32_t(body[length + 3]) << 24);
    if (crc32(body.data(), length) != sent)
        return FrameError::kCrc;
    body.resize(length);
    return FrameError::kNone;
}

void read_addresses(const std::vector<uint8_t>& body, DecodedFrame& frame)
{
    for (int k = 0; k < 6; ++k) {
        frame.destination[size_t(k)] = body[size_t(k)];
        frame.source[size_t(k)] = body[size_t(6 + k)];
    }
}

uint16_t ether_type(const std::vector<uint8_t>& body)
{
    return uint16_t((body[12] << 8) | body[13]);
}

}  // namespace

// ----------------------------------------------------------------------------
// CRC-32
// ----------------------------------------------------------------------------

uint32_t crc32(const uint8_t* data, size_t size)
{
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < size; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

uint32_t crc32(const std::vector<uint8_t>& data)
{
    return crc32(data.data(), data.size());
}

// ----------------------------------------------------------------------------
// Frame building
// ----------------------------------------------------------------------------

std::vector<uint8_t> ethernet_frame(const MacAddress& destination, const MacAddress& source,
                                    const std::vector<uint32_t>& words, int preamble)
{
    std::vector<uint8_t> body;
    body.insert(body.end(), destination.begin(), destination.end());
    body.insert(body.end(), source.begin(), source.end());
    body.push_back(uint8_t(kEtherType >> 8));
    body.push_back(uint8_t(kEtherType & 0xff));
    for (uint32_t word : words)
        for (int shift = 24; shift >= 0; shift -= 8)
            body.push_back(uint8_t(word >> shift));
    if (body.size() < size_t(kMinimumFrame))
        body.resize(size_t(kMinimumFrame), 0);
    uint32_t crc = crc32(body);

    std::vector<uint8_t> frame(size_t(preamble), kPreambleByte);
    frame.push_back(kDelimiter);
    frame.insert(frame.end(), body.begin(), body.end());
    for (int shift = 0; shift < 32; shift += 8)
        frame.push_back(uint8_t(crc >> shift));
    return frame;
}

namespace {

std::vector<uint32_t> operation_words(FrameKind kind, uint16_t sequence, const std::vector<Operation>& operations)
{
    std::vector<uint32_t> words;
    words.push_back((uint32_t(kind) << 24) | sequence);
    words.push_back(uint32_t(operations.size() & 255) << 24);
    for (const Operation& operation : operations) {
        uint32_t head = (operation.write ? 1u << 31 : 0u) | operation.address;
        if (kind == kReplyFrame)
            head |= uint32_t(operation.status & 3) << 29;
        words.push_back(head);
        words.push_back(operation.data);
    }
    return words;
}

}  // namespace

std::vector<uint32_t> request_words(uint16_t sequence, const std::vector<Operation>& operations)
{
    return operation_words(kRequestFrame, sequence, operations);
}

std::vector<uint32_t> reply_words(uint16_t sequence, const std::vector<Operation>& operations)
{
    return operation_words(kReplyFrame, sequence, operations);
}

std::vector<uint32_t> event_words(uint16_t sequence, const std::vector<uint32_t>& event)
{
    std::vector<uint32_t> words;
    words.push_back((uint32_t(kEventFrame) << 24) | sequence);
    words.insert(words.end(), event.begin(), event.end());
    return words;
}

std::vector<uint8_t> request_frame(uint16_t sequence, const std::vector<Operation>& operations,
                                   const MacAddress& source, const MacAddress& destination, int preamble)
{
    return ethernet_frame(destination, source, request_words(sequence, operations), preamble);
}

// ----------------------------------------------------------------------------
// Decoders
// ----------------------------------------------------------------------------

const char* frame_error_name(FrameError error)
{
    switch (error) {
    case FrameError::kNone:         return "none";
    case FrameError::kPreamble:     return "preamble";
    case FrameError::kDelimiter:    return "delimiter";
    case FrameError::kShort:        return "short";
    case FrameError::kCrc:          return "crc";
    case FrameError::kAddress:      return "address";
    case FrameError::kEtherType:    return "ethertype";
    case FrameError::kKind:         return "kind";
    case FrameError::kReserved:     return "reserved";
    case FrameError::kCount:        return "count";
    case FrameError::kLength:       return "length";
    case FrameError::kPadding:      return "padding";
    case FrameError::kReceiveError: return "receive_error";
    }
    return "unknown";
}

DecodedFrame decode_transmitted(const std::vector<uint8_t>& bytes)
{
    DecodedFrame frame;
    std::vector<uint8_t> body;
    frame.error = frame_body(bytes, 7, 7, body);
    if (frame.error != FrameError::kNone)
        return frame;
    frame.length = body.size();
    read_addresses(body, frame);
    auto fail = [&frame](FrameError error) {
        frame.error = error;
        return frame;
    };
    if (body.size() < size_t(kMinimumFrame))
        return fail(FrameError::kShort);
    if (frame.source != kBoardAddress)
        return fail(FrameError::kAddress);
    if (ether_type(body) != kEtherType)
        return fail(FrameError::kEtherType);

    // Payload words
    size_t words = (body.size() - kHeaderBytes) / 4;
    auto word = [&body](size_t index) { return word_at(body, kHeaderBytes + 4 * index); };
    uint32_t head = word(0);
    frame.kind = int(head >> 24);
    frame.sequence = uint16_t(head & 0xffff);
    if ((head >> 16) & 0xff)
        return fail(FrameError::kReserved);
    size_t used = 0;
    if (frame.kind == kReplyFrame) {
        if (words < 2)
            return fail(FrameError::kLength);
        uint32_t count_word = word(1);
        size_t count = count_word >> 24;
        if (count_word & 0xffffff)
            return fail(FrameError::kReserved);
        if (count < 1 || count > size_t(kMaxOperations))
            return fail(FrameError::kCount);
        used = 2 + 2 * count;
        if (words < used)
            return fail(FrameError::kLength);
        for (size_t k = 0; k < count; ++k) {
            uint32_t operation_head = word(2 + 2 * k);
            Operation operation;
            operation.write = operation_head >> 31;
            operation.status = uint8_t((operation_head >> 29) & 3);
            operation.address = uint16_t(operation_head & 0xffff);
            operation.data = word(3 + 2 * k);
            if ((operation_head & 0x1fff0000u) || operation.status > kStatusAddress)
                return fail(FrameError::kReserved);
            frame.operations.push_back(operation);
        }
    } else if (frame.kind == kEventFrame) {
        if (words < 5)
            return fail(FrameError::kLength);
        uint32_t counts = word(3);
        size_t total = 3 + ((counts >> 16) & 255) + ((counts >> 8) & 255) + 1;
        used = 1 + total;
        if (words < used || word(total) != (0xF0000000u | uint32_t(total)) || (word(1) >> 28) != 0xA)
            return fail(FrameError::kLength);
        for (size_t k = 1; k < used; ++k)
            frame.event.push_back(word(k));
    } else {
        return fail(FrameError::kKind);
    }

    // Only zero padding follows the last word
    for (size_t k = kHeaderBytes + 4 * used; k < body.size(); ++k)
        if (body[k] != 0)
            return fail(FrameError::kPadding);
    return frame;
}

DecodedFrame decode_received(const std::vector<uint8_t>& bytes, bool receive_error)
{
    DecodedFrame frame;
    if (receive_error) {
        frame.error = FrameError::kReceiveError;
        return frame;
    }
    std::vector<uint8_t> body;
    frame.error = frame_body(bytes, 1, 7, body);
    if (frame.error != FrameError::kNone)
        return frame;
    frame.length = body.size();
    read_addresses(body, frame);
    auto fail = [&frame](FrameError error) {
        frame.error = error;
        return frame;
    };
    if (frame.destination != kBoardAddress && frame.destination != kBroadcast)
        return fail(FrameError::kAddress);
    if (ether_type(body) != kEtherType)
        return fail(FrameError::kEtherType);

    // Reserved bits of a request are ignored
    size_t words = (body.size() - kHeaderBytes) / 4;
    auto word = [&body](size_t index) { return word_at(body, kHeaderBytes + 4 * index); };
    if (words < 1 || (word(0) >> 24) != kRequestFrame)
        return fail(words < 1 ? FrameError::kLength : FrameError::kKind);
    frame.kind = kRequestFrame;
    frame.sequence = uint16_t(word(0) & 0xffff);
    if (words < 2)
        return fail(FrameError::kLength);
    size_t count = word(1) >> 24;
    if (count < 1 || count > size_t(kMaxOperations))
        return fail(FrameError::kCount);
    if (words < 2 + 2 * count)
        return fail(FrameError::kLength);
    for (size_t k = 0; k < count; ++k) {
        Operation operation;
        operation.write = word(2 + 2 * k) >> 31;
        operation.address = uint16_t(word(2 + 2 * k) & 0xffff);
        operation.data = word(3 + 2 * k);
        frame.operations.push_back(operation);
    }
    return frame;
}

// ----------------------------------------------------------------------------
// Ethernet unit
// ----------------------------------------------------------------------------

Intake EthernetPort::receive(const std::vector<uint8_t>& bytes, bool receive_error, bool fifo_full)
{
    DecodedFrame frame = decode_received(bytes, receive_error);
    if (frame.error != FrameError::kNone) {
        ++registers_.eth.frames_discarded;
        return Intake::kDiscarded;
    }
    if (fifo_full) {
        ++registers_.eth.requests_lost;
        return Intake::kLost;
    }
    ++registers_.eth.frames_taken;
    destination_ = frame.source;
    waiting_.push_back(Waiting{frame.sequence, frame.source, frame.operations});
    return Intake::kTaken;
}

std::vector<std::vector<uint8_t>> EthernetPort::execute()
{
    std::vector<std::vector<uint8_t>> replies;
    for (const Waiting& request : waiting_) {
        std::vector<Operation> done = registers_.execute(request.operations);
        replies.push_back(ethernet_frame(request.source, kBoardAddress, reply_words(request.sequence, done)));
        ++registers_.eth.replies_sent;
    }
    waiting_.clear();
    return replies;
}

std::vector<uint8_t> EthernetPort::event_frame(const Event& event)
{
    if (event.sequence < 0)
        throw std::invalid_argument("event " + std::to_string(event.number) + " never left the derandomizer");
    ++registers_.eth.events_sent;
    return ethernet_frame(destination_, kBoardAddress, event_words(uint16_t(event.sequence), event.words));
}

void EthernetPort::eth_reset()
{
    waiting_.clear();
    destination_ = kBroadcast;
    registers_.eth_reset();
}

void EthernetPort::eth_rx_reset()
{
    waiting_.clear();
}

}  // namespace dtbx
