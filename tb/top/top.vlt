`verilator_config
// Signals the testbench reads or sets by name

// Parameter port of the branch units, for loading banks without the host port
public_flat_rw -module "txcomp_top" -var "param_write"
public_flat_rw -module "txcomp_top" -var "param_address"
public_flat_rw -module "txcomp_top" -var "param_data"
public_flat_rw -module "txcomp_top" -var "param_commit"
public_flat_rd -module "txcomp_top" -var "clk_bb"
public_flat_rd -module "txcomp_top" -var "armed_bb"

// Start edge of each PLL lock
public_flat_rd -module "EHXPLLL" -var "start_index"

// Reset synchronizer stages, for resets that start at a chosen moment
public_flat_rw -module "reset_sync" -var "stage"

// Divided clocks that the testbench stops to reach a domain without a clock
forceable -module "clocks" -var "clk_obs"
forceable -module "clocks" -var "clk_conv"
public_flat_rd -module "txcomp_top" -var "clk_obs"
public_flat_rd -module "txcomp_top" -var "clk_conv"

// Slice clocks, on which the register reset cases place their resets
public_flat_rd -module "txcomp_top" -var "clk_lms"
