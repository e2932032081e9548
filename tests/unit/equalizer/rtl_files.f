rtl/booth_encoder.sv
rtl/booth_pair_rows.sv
rtl/csa_tree.sv
rtl/booth_sum.sv
rtl/booth8_encoder.sv
rtl/booth8_sum.sv
rtl/clock_gate.sv
rtl/sincos_table.sv
rtl/lms_update.sv
rtl/tap_slice.sv
rtl/ffe.sv
rtl/phase_rotator.sv
rtl/thp_slicer.sv
rtl/error_power.sv
rtl/demapper.sv
rtl/equalizer.sv
