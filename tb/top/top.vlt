// ===========================================================================
// top.vlt : internal signals the top-level testbench reads
// ===========================================================================
`verilator_config

// Clocks, resets and core time
public_flat_rd -module "mapper_top" -var "core_clk"
public_flat_rd -module "mapper_top" -var "sram_bus_clk"
public_flat_rd -module "mapper_top" -var "now"
public_flat_rd -module "mapper_top" -var "rst_core_n"
public_flat_rd -module "mapper_top" -var "rst_sram_n"
public_flat_rd -module "mapper_top" -var "rst_rx_n"
public_flat_rd -module "mapper_top" -var "rst_line_rx_n"

// Admission and commit interfaces
public_flat_rd -module "mapper_top" -var "adm_valid"
public_flat_rd -module "mapper_top" -var "adm_ready"
public_flat_rd -module "mapper_top" -var "adm_flow"
public_flat_rd -module "mapper_top" -var "adm_length"
public_flat_rd -module "mapper_top" -var "adm_port"
public_flat_rd -module "mapper_top" -var "adm_done"
public_flat_rd -module "mapper_top" -var "adm_cause"
public_flat_rd -module "mapper_top" -var "adm_addr"
public_flat_rd -module "mapper_top" -var "adm_base"
public_flat_rd -module "mapper_top" -var "adm_last"
public_flat_rd -module "mapper_top" -var "adm_time"
public_flat_rd -module "mapper_top" -var "cm_valid"
public_flat_rd -module "mapper_top" -var "cm_ready"
public_flat_rd -module "mapper_top" -var "cm_flow"
public_flat_rd -module "mapper_top" -var "gr_valid"
public_flat_rd -module "mapper_top" -var "gr_ready"
public_flat_rd -module "mapper_top" -var "gr_flow"
public_flat_rd -module "mapper_top" -var "gr_deadline"
public_flat_rd -module "mapper_top" -var "hd_valid"
public_flat_rd -module "mapper_top" -var "hd_flow"
public_flat_rd -module "mapper_top" -var "hd_release"
public_flat_rd -module "mapper_top" -var "hd_deadline"
public_flat_rd -module "mapper_top" -var "hd_length"
public_flat_rd -module "mapper_top" -var "hd_remove"

// Line state, and the payload words the line transmitter takes
public_flat_rd -module "mapper_top" -var "line_ok"
public_flat_rd -module "mapper_top" -var "pw_ready"
public_flat_rd -module "mapper_top" -var "pw_word"
public_flat_rd -module "mapper_top" -var "pw_boundary"

// Frame write interface, for the identity of each admitted frame
public_flat_rd -module "mapper_top" -var "qw_valid"
public_flat_rd -module "mapper_top" -var "qw_ready"
public_flat_rd -module "mapper_top" -var "qw_first"
public_flat_rd -module "mapper_top" -var "qw_flow"
public_flat_rd -module "mapper_top" -var "qw_data"

// Descriptor fills, for flows stopped by a bad descriptor
public_flat_rd -module "mapper_top" -var "df_valid"
public_flat_rd -module "mapper_top" -var "df_ready"
public_flat_rd -module "mapper_top" -var "df_flow"
public_flat_rd -module "mapper_top" -var "df_bad"
