{
  "top": "voqm",
  "files": [
    "rtl/voqm_sync.sv",
    "rtl/voqm_reset_sync.sv",
    "rtl/voqm_clock_gate.sv",
    "rtl/voqm_sram_sp_256x64.sv",
    "rtl/voqm_sram_1r1w_128x64.sv",
    "rtl/voqm_secded_encode.sv",
    "rtl/voqm_secded_decode.sv",
    "rtl/voqm_async_fifo.sv",
    "rtl/voqm_fabric_link.sv",
    "rtl/voqm_ahb.sv",
    "rtl/voqm_regs.sv",
    "rtl/voqm_counters.sv",
    "rtl/voqm_map_buffer.sv",
    "rtl/voqm_map_lookup.sv",
    "rtl/voqm_binder.sv",
    "rtl/voqm_state_bank.sv",
    "rtl/voqm_command_queue.sv",
    "rtl/voqm_request.sv",
    "rtl/voqm_grant.sv",
    "rtl/voqm_drain.sv",
    "rtl/voqm_intake.sv",
    "rtl/voqm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "tm_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "fab_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "tm_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "voqm_tb",
    "files": ["tb/voqm_ref_model.sv", "tb/voqm_fabric_model.sv", "tb/voqm_packet_buffer_model.sv", "tb/voqm_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=race", "+test=stalls", "+test=backpressure",
                 "+test=tm_reset", "+test=fab_reset", "+test=ecc", "+test=exhaust", "+test=credits",
                 "+test=ahb", "+test=review"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/voqm_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "grade/config.mk", "sdc": ["grade/voqm_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
