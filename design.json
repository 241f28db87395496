{
 "top": "maggiore_tr",
 "files": [
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/table_ram.sv",
  "rtl/buffer_ram.sv",
  "rtl/tapset_ram.sv",
  "rtl/tr_accumulator.sv",
  "rtl/tr_interpolator.sv",
  "rtl/tr_phase_detector.sv",
  "rtl/tr_loop_filter.sv",
  "rtl/timing_recovery.sv",
  "rtl/aligner_side.sv",
  "rtl/aligner_filter.sv",
  "rtl/aligner.sv",
  "rtl/eq_register_bank.sv",
  "rtl/eq_half.sv",
  "rtl/eq_output.sv",
  "rtl/equalizer.sv",
  "rtl/control.sv",
  "rtl/registers_port.sv",
  "rtl/registers_sample.sv",
  "rtl/registers.sv",
  "rtl/maggiore_tr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_sample",
   "period_ns": 0.6896,
   "target_ns": 0.6896
  },
  {
   "port": "clk_reg",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_sample_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb",
  "files": [
   "model/maggiore_tr_model_pkg.sv",
   "model/maggiore_tr_model.sv",
   "tb/tb_read_signal.sv",
   "tb/tb_interpolator_table.sv",
   "tb/tb.sv"
  ],
  "inc": [
   "model"
  ],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=reader_a",
   "+test=reader_b",
   "+test=resets",
   "+test=reset_gated",
   "+test=tapset",
   "+test=tables",
   "+test=offset",
   "+test=slip",
   "+test=sector",
   "+test=steps"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/maggiore_tr_model.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_64x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/maggiore_tr_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_out_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
