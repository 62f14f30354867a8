`verilator_config
// Capture read port of the engine, compared word by word with the model's capture
public_flat_rd -module "txcomp_top" -var "clk_lms"
public_flat_rd -module "txcomp_top" -var "fit_ready"
public_flat_rd -module "txcomp_top" -var "fit_release"
public_flat_rd -module "txcomp_top" -var "fit_address"
public_flat_rd -module "txcomp_top" -var "fit_reference"
public_flat_rd -module "txcomp_top" -var "fit_observation"
public_flat_rd -module "txcomp_top" -var "fit_meta_address"
public_flat_rd -module "txcomp_top" -var "fit_meta"
