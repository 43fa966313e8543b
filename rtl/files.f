+incdir+rtl
rtl/acq_sync.sv
rtl/acq_clock_gate.sv
rtl/acq_sram_64x256.sv
rtl/acq_sram_256x256.sv
rtl/acq_halfband.sv
rtl/acq_ingress.sv
rtl/acq_frontend.sv
rtl/acq_history.sv
rtl/acq_refstore.sv
rtl/acq_correlator.sv
rtl/acq_partials.sv
rtl/acq_control.sv
rtl/acq_sorter.sv
rtl/acq_lane_twiddle.sv
rtl/acq_lane_rotator.sv
rtl/acq_lane_energy.sv
rtl/acq_lane_accumulator.sv
rtl/acq_lane_word_buffer.sv
rtl/acq_lane_best.sv
rtl/acq_lane.sv
rtl/acq_engine.sv
