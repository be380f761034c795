// ============================================================================
// registers.cpp  Register map, bus operations and counter reads
// ============================================================================

#include <algorithm>

#include "dtbx/model.h"

namespace dtbx {

namespace {

// ----------------------------------------------------------------------------
// Addresses
// ----------------------------------------------------------------------------

constexpr uint16_t kId            = 0x0000;
constexpr uint16_t kVersion       = 0x0004;
constexpr uint16_t kSoftReset     = 0x0008;
constexpr uint16_t kStatus        = 0x000C;
constexpr uint16_t kAcceptLatency = 0x0010;
constexpr uint16_t kWindow        = 0x0014;
constexpr uint16_t kRateGate      = 0x0018;
constexpr uint16_t kSpyControl    = 0x001C;
constexpr uint16_t kSpyStart      = 0x0020;
constexpr uint16_t kSpyStatus     = 0x0024;
constexpr uint16_t kEccInject     = 0x0028;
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

constexpr uint32_t kIdValue       = 0x44544258;
constexpr uint32_t kVersionValue  = 0x00020000;

const char* const kEthCountNames[]     = {"frames_taken", "frames_discarded", "requests_lost", "replies_sent",
                                          "events_sent"};
const char* const kLinkCountNames[]    = {"bad", "missing", "stale", "late", "relock"};
const char* const kEngineCountNames[]  = {"overflow", "cut", "displaced", "out_of_window", "ghost", "late"};
const char* const kVoteCountNames[]    = {"primitives", "duplicates"};
const char* const kReadoutCountNames[] = {"events_built", "ecc_corrected", "ecc_uncorrected", "overflows"};

uint32_t saturate(int64_t value)
{
    return uint32_t(std::clamp<int64_t>(value, 0, 0xffffffffll));
}

RegisterInfo plain(const char* name, uint16_t address, Access access, Domain domain, uint32_t reset,
                   uint32_t mask = 0xffffffff)
{
    RegisterInfo info;
    info.name = name;
    info.address = address;
    info.access = access;
    info.domain = domain;
    info.reset = reset;
    info.mask = mask;
    return info;
}

RegisterInfo counter(const std::string& name, uint16_t address, Domain domain, int link = 0)
{
    RegisterInfo info;
    info.name = name;
    info.address = address;
    info.access = Access::kReadOnly;
    info.domain = domain;
    info.link = link;
    info.counter = true;
    return info;
}

int64_t& eth_counter(EthCounters& counters, int m)
{
    switch (m) {
    case 0:  return counters.frames_taken;
    case 1:  return counters.frames_discarded;
    case 2:  return counters.requests_lost;
    case 3:  return counters.replies_sent;
    default: return counters.events_sent;
    }
}

}  // namespace

bool register_info(uint16_t address, RegisterInfo& info)
{
    if (address & 3)
        return false;

    // Single registers
    switch (address) {
    case kId:            info = plain("ID", address, Access::kReadOnly, Domain::kEth, kIdValue); return true;
    case kVersion:       info = plain("VERSION", address, Access::kReadOnly, Domain::kEth, kVersionValue); return true;
    case kSoftReset:     info = plain("SOFT_RESET", address, Access::kWriteOnly, Domain::kEth, 0, 0x1f); return true;
    case kStatus:        info = plain("STATUS", address, Access::kReadOnly, Domain::kEth, 0, 0x7f); return true;
    case kAcceptLatency: info = plain("ACCEPT_LATENCY", address, Access::kReadWrite, Domain::kEngine, 500, 0xfff);
                         return true;
    case kWindow:        info = plain("WINDOW", address, Access::kReadWrite, Domain::kEngine, 16, 0x3f); return true;
    case kRateGate:      info = plain("RATE_GATE", address, Access::kReadWrite, Domain::kEth, 1, 0xffff); return true;
    case kSpyControl:    info = plain("SPY_CONTROL", address, Access::kReadWrite, Domain::kEth, 0, 0x7); return true;
    case kSpyStart:      info = plain("SPY_START", address, Access::kReadWrite, Domain::kEth, 0); return true;
    case kSpyStatus:     info = plain("SPY_STATUS", address, Access::kReadOnly, Domain::kEth, 0, 0x7); return true;
    case kEccInject:     info = plain("ECC_INJECT", address, Access::kWriteOnly, Domain::kEngine, 0, 0x3); return true;
    case kMdioCommand:   info = plain("MDIO_COMMAND", address, Access::kWriteOnly, Domain::kEth, 0, 0x7ffffff);
                         return true;
    case kMdioStatus:    info = plain("MDIO_STATUS", address, Access::kReadOnly, Domain::kEth, 0, 0x1ffff); return true;
    default:             break;
    }

    // Register arrays
    if (address >= kEthCount && address < kEthCount + 4 * 5) {
        info = counter(std::string("ETH_COUNT_") + kEthCountNames[(address - kEthCount) / 4], address, Domain::kEth);
        return true;
    }
    if (address >= kWireEnable && address < kWireEnable + 4 * 2 * kLinks) {
        int index = (address - kWireEnable) / 4;
        info = plain("", address, Access::kReadWrite, Domain::kEngine, 0xffffffff);
        info.name = "WIRE_ENABLE_" + std::to_string(index / 2) + (index % 2 ? "_HI" : "_LO");
        return true;
    }
    if (address >= kLinkCount && address < kLinkCount + 0x20 * kLinks && (address & 0x1f) < 4 * 5) {
        int link = (address - kLinkCount) / 0x20;
        info = counter("LINK_COUNT_" + std::to_string(link) + "_" + kLinkCountNames[(address & 0x1f) / 4], address,
                       Domain::kEngine);
        return true;
    }
    if (address >= kEngineCount && address < kEngineCount + 0x20 * kGroups && (address & 0x1f) < 4 * 6) {
        int group = (address - kEngineCount) / 0x20;
        info = counter("ENGINE_COUNT_" + std::to_string(group) + "_" + kEngineCountNames[(address & 0x1f) / 4],
                       address, Domain::kEngine);
        return true;
    }
    if (address >= kVoteCount && address < kVoteCount + 4 * 2) {
        info = counter(std::string("VOTE_COUNT_") + kVoteCountNames[(address - kVoteCount) / 4], address,
                       Domain::kEngine);
        return true;
    }
    if (address >= kReadoutCount && address < kReadoutCount + 4 * 4) {
        info = counter(std::string("READOUT_COUNT_") + kReadoutCountNames[(address - kReadoutCount) / 4], address,
                       Domain::kEngine);
        return true;
    }
    if (address >= kWireRate && address < kWireRate + 0x100 * kLinks) {
        int link = (address - kWireRate) / 0x100;
        info = plain("", address, Access::kReadOnly, Domain::kRx, 0);
        info.name = "WIRE_RATE_" + std::to_string(link) + "_" + std::to_string((address & 0xff) / 4);
        info.link = link;
        return true;
    }
    if (address >= kSpyData && address < kSpyData + 4 * 1024) {
        info = plain("", address, Access::kReadOnly, Domain::kEth, 0);
        info.name = "SPY_DATA_" + std::to_string((address - kSpyData) / 4);
        return true;
    }
    return false;
}

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------

RegisterFile::RegisterFile()
{
    for (uint32_t address = 0; address < 0x10000; address += 4) {
        RegisterInfo info;
        if (register_info(uint16_t(address), info) && info.access == Access::kReadWrite)
            values_[uint16_t(address)] = info.reset;
    }
}

RegisterFile::RegisterFile(const Output& output, const DesignConfig& config) : RegisterFile()
{
    // Settings in force at the end of the run
    for (int link = 0; link < kLinks; ++link) {
        values_[uint16_t(kWireEnable + 8 * link)] = uint32_t(config.wire_enable[size_t(link)]);
        values_[uint16_t(kWireEnable + 8 * link + 4)] = uint32_t(config.wire_enable[size_t(link)] >> 32);
    }
    values_[kAcceptLatency] = uint32_t(config.accept_latency) & 0xfff;
    values_[kWindow] = uint32_t(config.window) & 0x3f;
    values_[kRateGate] = uint32_t(config.rate_gate_orbits) & 0xffff;
    std::vector<RegisterWrite> writes = config.writes;
    std::stable_sort(writes.begin(), writes.end(),
                     [](const RegisterWrite& a, const RegisterWrite& b) { return a.crossing < b.crossing; });
    for (const RegisterWrite& write : writes) {
        RegisterInfo info;
        if (register_info(write.address, info) && info.access == Access::kReadWrite)
            values_[write.address] = write.data & info.mask;
    }

    // Counters of the run
    for (int link = 0; link < kLinks; ++link) {
        const LinkCounters& c = output.links[size_t(link)];
        const int64_t values[] = {c.bad, c.missing, c.stale, c.late, c.relocks};
        for (int m = 0; m < 5; ++m)
            values_[uint16_t(kLinkCount + 0x20 * link + 4 * m)] = saturate(values[m]);
    }
    for (int g = 0; g < kGroups; ++g) {
        const EngineCounters& c = output.engines[size_t(g)];
        const int64_t values[] = {c.overflow, c.cut, c.displaced, c.out_of_window, c.ghost, c.late};
        for (int m = 0; m < 6; ++m)
            values_[uint16_t(kEngineCount + 0x20 * g + 4 * m)] = saturate(values[m]);
    }
    values_[kVoteCount] = saturate(output.vote.primitives);
    values_[kVoteCount + 4] = saturate(output.vote.duplicates);
    const int64_t readout[] = {output.readout.events_built, output.readout.ecc_corrected,
                               output.readout.ecc_uncorrected, output.readout.overflows};
    for (int m = 0; m < 4; ++m)
        values_[uint16_t(kReadoutCount + 4 * m)] = saturate(readout[m]);

    // Rates of the last closed gate
    for (const RateGate& gate : output.rates)
        for (int channel = 0; channel < 64; ++channel)
            values_[uint16_t(kWireRate + 0x100 * gate.link + 4 * channel)] = gate.counts[size_t(channel)];

    // Status at the end of the run, both PLLs locked
    int64_t length = int64_t(output.frames.size());
    bool synced = output.sync_crossing >= 0 && output.sync_crossing < length;
    status_bits = synced ? 0x41u : 0u;
    status_bits |= 0x30u;
    for (const LinkRun& run : output.link_runs)
        if (run.end >= length)
            status_bits |= 2u << run.link;
}

uint32_t RegisterFile::peek(uint16_t address) const
{
    RegisterInfo info;
    if (!register_info(address, info))
        return 0;
    switch (address) {
    case kId:          return kIdValue;
    case kVersion:     return kVersionValue;
    case kStatus:      return status_bits & 0x7f;
    case kMdioStatus:  return mdio_data_;
    case kSpyStatus: {
        if (spy.armed == -1)
            return 0;
        if (spy.first < 0)
            return 1;
        return spy.captured >= 1024 ? 4 : 2;
    }
    default:
        break;
    }
    if (info.access == Access::kWriteOnly)
        return 0;
    if (address >= kEthCount && address < kEthCount + 20) {
        EthCounters copy = eth;
        return saturate(eth_counter(copy, (address - kEthCount) / 4));
    }
    if (address >= kSpyData) {
        int index = (address - kSpyData) / 4;
        return index < spy.captured ? spy.words[size_t(index)] : 0;
    }
    auto found = values_.find(address);
    uint32_t value = found == values_.end() ? 0 : found->second;
    if (address == kSpyControl)
        value &= 3;
    return value;
}

Operation RegisterFile::execute(const Operation& operation)
{
    Operation done = operation;
    done.status = kStatusOk;
    if (!done.write)
        done.data = 0;

    RegisterInfo info;
    if (!register_info(operation.address, info)) {
        done.status = kStatusAddress;
        return done;
    }
    bool available = info.domain == Domain::kEth ||
                     (info.domain == Domain::kEngine && engine_available) ||
                     (info.domain == Domain::kRx && rx_available[size_t(info.link)]);
    if (!available) {
        done.status = kStatusTimeout;
        return done;
    }

    // Read, clearing counters
    if (!operation.write) {
        done.data = peek(operation.address);
        if (info.counter) {
            if (operation.address >= kEthCount && operation.address < kEthCount + 20)
                eth_counter(eth, (operation.address - kEthCount) / 4) = 0;
            else
                values_[operation.address] = 0;
        }
        return done;
    }

    // Write
    if (info.access == Access::kReadOnly)
        return done;
    uint32_t data = operation.data & info.mask;
    switch (operation.address) {
    case kSoftReset:
        soft_reset |= data;
        break;
    case kEccInject:
        ecc_inject.push_back(data);
        break;
    case kMdioCommand: {
        // The transaction ends before the next operation of a quiescent model
        size_t index = size_t((data >> 21) & 31) * 32 + ((data >> 16) & 31);
        if ((data >> 26) & 1)
            mdio_data_ = phy_registers[index];
        else
            phy_registers[index] = uint16_t(data & 0xffff);
        break;
    }
    case kSpyControl:
        values_[kSpyControl] = data & 3;
        if (data & 4) {
            SpyCapture armed;
            armed.source = int(data & 3);
            armed.start = values_[kSpyStart];
            armed.armed = -2;
            spy = armed;
        }
        break;
    default:
        values_[operation.address] = data;
        break;
    }
    return done;
}

std::vector<Operation> RegisterFile::execute(const std::vector<Operation>& operations)
{
    std::vector<Operation> done;
    for (const Operation& operation : operations)
        done.push_back(execute(operation));
    return done;
}

DesignConfig RegisterFile::design_config(const DesignConfig& base) const
{
    DesignConfig config = base;
    for (int link = 0; link < kLinks; ++link)
        config.wire_enable[size_t(link)] = uint64_t(peek(uint16_t(kWireEnable + 8 * link))) |
                                           (uint64_t(peek(uint16_t(kWireEnable + 8 * link + 4))) << 32);
    config.accept_latency = int(peek(kAcceptLatency));
    config.window = std::clamp(int(peek(kWindow)), 1, 32);
    config.rate_gate_orbits = std::max(1, int(peek(kRateGate)));
    return config;
}

void RegisterFile::eth_reset()
{
    for (uint16_t address : {kRateGate, kSpyControl, kSpyStart}) {
        RegisterInfo info;
        register_info(address, info);
        values_[address] = info.reset;
    }
    eth = EthCounters{};
    mdio_data_ = 0;
}

}  // namespace dtbx
