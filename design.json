{
  "top": "tx_ifft",
  "files": [
    "rtl/tx_ifft_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x256.sv",
    "rtl/skid_buffer.sv",
    "rtl/reg_port.sv",
    "rtl/core_sync.sv",
    "rtl/crs_mask.sv",
    "rtl/ingress.sv",
    "rtl/sequencer.sv",
    "rtl/read_issue.sv",
    "rtl/bank_mux.sv",
    "rtl/read_shuffle.sv",
    "rtl/gearbox.sv",
    "rtl/twiddle_select.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/butterfly_lane.sv",
    "rtl/write_shuffle.sv",
    "rtl/transpose.sv",
    "rtl/ifft_engine.sv",
    "rtl/phase_rotator.sv",
    "rtl/summation.sv",
    "rtl/egress.sv",
    "rtl/tx_ifft.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tx_ifft_tb",
    "files": ["tb/reg_master.sv", "tb/deframer_driver.sv", "tb/dfe_monitor.sv", "tb/tx_ifft_bench.sv", "tb/tx_ifft_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload +seed=1", "+test=crs +seed=1", "+test=absent +seed=1",
                 "+test=frames +seed=1", "+test=backpressure +seed=1", "+test=backpressure +seed=2",
                 "+test=stalls +seed=1", "+test=errors +seed=1",
                 "+test=resets +seed=1", "+test=twiddle +seed=1", "+test=disable +seed=1",
                 "+test=saturation +seed=1"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tx_ifft/block.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/tx_ifft_func.sdc"]
  },
  "goal": {"figure": "transform_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
