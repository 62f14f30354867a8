`verilator_config
// Lint waivers, one reason each

// Primitive simulation models stand in for device cells and are checked by their own testbenches
lint_off -file "*tb/prims/*"

// Unused outputs of device primitives (PLL, edge clock, gearing) are left unconnected by name
lint_off -rule PINCONNECTEMPTY

// The branch unit gates its strobe and bank writes with its reset so that no
// transfer is accepted in reset. The reset is released synchronously, so the
// synchronous use of the same net is safe.
lint_off -rule SYNCASYNCNET

// Every flip-flop in rtl/ is declared with its start value, which equals its
// reset value, so an initialised variable written by a process is intended
lint_off -rule PROCASSINIT -file "*rtl/*"
