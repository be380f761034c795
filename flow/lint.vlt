// ============================================================================
// lint.vlt  Verilator lint waivers, each with its reason
// ============================================================================

`verilator_config

// ----------------------------------------------------------------------------
// Cell models (sim/ecp5)
// ----------------------------------------------------------------------------

// The models keep every port and parameter of the primitive so that any
// instance elaborates, although not every one is modelled.
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"
lint_off -rule UNUSEDPARAM  -file "*sim/ecp5/*"

// String parameters are compared with literals of other lengths
lint_off -rule WIDTHEXPAND -file "*sim/ecp5/*"

// The PLL is timed behavioural code with blocking assignments by design
lint_off -rule BLKSEQ -file "*sim/ecp5/EHXPLLL.v"

// Power-up values stand for the configured state of the hard cells
lint_off -rule PROCASSINIT -file "*sim/ecp5/*"

// A DELAYF at zero taps and a PLL edge at the window start delay by zero
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// ----------------------------------------------------------------------------
// Clocks, resets and top level
// ----------------------------------------------------------------------------

// Unused outputs of the PLLs, of the edge clock bridge and of the units are
// left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocks.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/dtbx_top.v"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dtbx_top.v" -match "*'rx_clock_ok'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dtbx_top.v" -match "*'resync_pulse'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dtbx_top.v" -match "*'ttc_parity_error'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dtbx_top.v" -match "*'ttc_tap'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dtbx_top.v" -match "*'masked_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dtbx_top.v" -match "*'engine_queue_full'*"

// Reset synchronizers start from their configured power-up value
lint_off -rule PROCASSINIT -file "*rtl/resets.v"

// Domain resets are asserted asynchronously and released synchronously, so a
// unit may use them either way. The same holds for the synchronizer stages
// inside resets.v and for DELAYF LOADN, which the model takes as a level.
lint_off -rule SYNCASYNCNET

// Counters, pulses and status of the units wait for the register bridge and
// the readout, which are not built yet

// The vote's counter events reach the counters when the register units are
// wired into the top level
