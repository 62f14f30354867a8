`verilator_config
// Engine phase and clear, read to time a clear against the fold
public_flat_rd -module "lms_engine" -var "phase"
public_flat_rd -module "lms_engine" -var "clear"
