{
  "top": "voqm",
  "files": [
    "build/eco2/src/rtl/voqm_sync.sv",
    "build/eco2/src/rtl/voqm_reset_sync.sv",
    "build/eco2/src/rtl/voqm_clock_gate.sv",
    "build/eco2/src/rtl/voqm_sram_sp_256x64.sv",
    "build/eco2/src/rtl/voqm_sram_1r1w_128x64.sv",
    "build/eco2/src/rtl/voqm_secded_encode.sv",
    "build/eco2/src/rtl/voqm_secded_decode.sv",
    "build/eco2/src/rtl/voqm_async_fifo.sv",
    "build/eco2/src/rtl/voqm_fabric_link.sv",
    "build/eco2/src/rtl/voqm_ahb.sv",
    "build/eco2/src/rtl/voqm_regs.sv",
    "build/eco2/src/rtl/voqm_counters.sv",
    "build/eco2/src/rtl/voqm_map_buffer.sv",
    "build/eco2/src/rtl/voqm_map_lookup.sv",
    "build/eco2/src/rtl/voqm_binder.sv",
    "build/eco2/src/rtl/voqm_state_bank.sv",
    "build/eco2/src/rtl/voqm_command_queue.sv",
    "build/eco2/src/rtl/voqm_request.sv",
    "build/eco2/src/rtl/voqm_grant.sv",
    "build/eco2/src/rtl/voqm_drain.sv",
    "build/eco2/src/rtl/voqm_intake.sv",
    "build/eco2/src/rtl/voqm.sv"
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
    "files": ["build/eco2/src/tb/voqm_ref_model.sv", "build/eco2/src/tb/voqm_fabric_model.sv", "build/eco2/src/tb/voqm_packet_buffer_model.sv", "build/eco2/src/tb/voqm_tb.sv"],
    "inc": ["build/eco2/src/tb"],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=race", "+test=stalls", "+test=backpressure",
                 "+test=tm_reset", "+test=fab_reset", "+test=ecc", "+test=exhaust", "+test=credits",
                 "+test=ahb", "+test=review"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/tb/voqm_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "grade/config.mk", "sdc": ["grade/voqm_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
