`verilator_config
// Lint waivers for make lint

// Outputs left open on purpose are named in the instance
lint_off -rule PINCONNECTEMPTY

// The primitive stand-ins share one file
lint_off -rule DECLFILENAME -file "*tests/sim/lint/ecp5_stubs.v"

// Free-running dividers, event toggles and the watchdog lapse have no reset, only a power-up value
lint_off -rule PROCASSINIT -file "*rtl/top/clocks.v" -match "*bridge_divider*"
lint_off -rule PROCASSINIT -file "*rtl/top/watchdog.v" -match "*_toggle*"
lint_off -rule PROCASSINIT -file "*rtl/top/watchdog.v" -match "*'lapsed'*"

// PHY interrupts are not used while PHY management is idle
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/herringbone_top.v" -match "*_phy_int_n*"

// The bridge pin registers take the bridge reset asynchronously, the rest of its domain synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/top/herringbone_top.v" -match "*'herringbone_top.bridge_rst'*"
