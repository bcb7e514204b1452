# Hand-written mutants of the configuration lock in the patched register file. Each one replaces one exact
# text, which must occur once in the patched copy (build/eco/lock/src).

# Write gates of the locked registers. These change the order of Verilator's delayed assignments, so each one
# compiles the whole bench and goes first.
[[mutant]]
name = "region_words_not_locked"
file = "rtl/ssf_regfile.sv"
find = "assign word_write[w] = program_write && "
replace = "assign word_write[w] = write && "

[[mutant]]
name = "en_not_locked"
file = "rtl/ssf_regfile.sv"
find = "        ctrl_en <= acc_wdata[0];\n        ctrl_lock <= acc_wdata[1];\n      end\n"
replace = "        ctrl_lock <= acc_wdata[1];\n      end\n      if (write && acc_addr == A_CTRL) begin\n        ctrl_en <= acc_wdata[0];\n      end\n"

[[mutant]]
name = "lock_cleared_by_write_of_0"
file = "rtl/ssf_regfile.sv"
find = "        ctrl_en <= acc_wdata[0];\n        ctrl_lock <= acc_wdata[1];\n      end\n"
replace = "        ctrl_en <= acc_wdata[0];\n      end\n      if (write && acc_addr == A_CTRL) begin\n        ctrl_lock <= acc_wdata[1];\n      end\n"

[[mutant]]
name = "strtab_lo_not_locked"
file = "rtl/ssf_regfile.sv"
find = "      if (program_write && acc_addr == A_STRTAB_LO) begin\n"
replace = "      if (write && acc_addr == A_STRTAB_LO) begin\n"

[[mutant]]
name = "strtab_hi_not_locked"
file = "rtl/ssf_regfile.sv"
find = "      if (program_write && acc_addr == A_STRTAB_HI) begin\n"
replace = "      if (write && acc_addr == A_STRTAB_HI) begin\n"

[[mutant]]
name = "walk_attr_not_locked"
file = "rtl/ssf_regfile.sv"
find = "      if (program_write && acc_addr == A_WALK_ATTR) begin\n"
replace = "      if (write && acc_addr == A_WALK_ATTR) begin\n"

[[mutant]]
name = "err_inject_not_locked"
file = "rtl/ssf_regfile.sv"
find = "      if (program_write && acc_addr == A_ERR_INJECT) begin\n"
replace = "      if (write && acc_addr == A_ERR_INJECT) begin\n"

[[mutant]]
name = "err_inject_fill_clear_locked"
file = "rtl/ssf_regfile.sv"
find = "      end else if (err_inject_taken) begin\n"
replace = "      end else if (err_inject_taken && !ctrl_lock) begin\n"

# ECC_STATUS, written so that the bench's other objects stay as they are
[[mutant]]
name = "ecc_status_locked"
file = "rtl/ssf_regfile.sv"
find = "      if (write && acc_addr == A_ECC_STATUS) begin\n"
replace = "      if (write && !ctrl_lock && acc_addr == A_ECC_STATUS) begin\n"

# LOCK itself
[[mutant]]
name = "lock_stuck_0"
file = "rtl/ssf_regfile.sv"
find = "        ctrl_lock <= acc_wdata[1];\n"
replace = "        ctrl_lock <= 1'b0;\n"

[[mutant]]
name = "lock_reset_to_1"
file = "rtl/ssf_regfile.sv"
find = "      ctrl_lock <= 1'b0;\n"
replace = "      ctrl_lock <= 1'b1;\n"

[[mutant]]
name = "lock_loses_reset"
file = "rtl/ssf_regfile.sv"
find = "      ctrl_lock <= 1'b0;\n      strtab_base <= '0;\n"
replace = "      strtab_base <= '0;\n"

[[mutant]]
name = "lock_set_by_every_ctrl_write"
file = "rtl/ssf_regfile.sv"
find = "        ctrl_lock <= acc_wdata[1];\n"
replace = "        ctrl_lock <= 1'b1;\n"

[[mutant]]
name = "lock_taken_from_en_bit"
file = "rtl/ssf_regfile.sv"
find = "        ctrl_lock <= acc_wdata[1];\n"
replace = "        ctrl_lock <= acc_wdata[0];\n"

[[mutant]]
name = "locking_write_keeps_en"
file = "rtl/ssf_regfile.sv"
find = "        ctrl_en <= acc_wdata[0];\n"
replace = "        ctrl_en <= acc_wdata[1] ? ctrl_en : acc_wdata[0];\n"

# CTRL read-back
[[mutant]]
name = "ctrl_reads_lock_0"
file = "rtl/ssf_regfile.sv"
find = "{30'd0, ctrl_lock, ctrl_en}"
replace = "{30'd0, 1'b0, ctrl_en}"

[[mutant]]
name = "ctrl_reads_lock_1"
file = "rtl/ssf_regfile.sv"
find = "{30'd0, ctrl_lock, ctrl_en}"
replace = "{30'd0, 1'b1, ctrl_en}"
