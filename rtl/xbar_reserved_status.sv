// Reserved status bit synchronizer

// Keep this level in the netlist. Its input is tied off until B0 drives it in metal, and a
// flattened synchronizer with a constant input is folded away even when its flops are kept.
(* keep_hierarchy *)
module xbar_reserved_status (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic status_in,
  output logic status_synced
);

  xbar_sync u_sync (
    .clock    (ring_clk),
    .reset_n  (ring_rst_n),
    .data_in  (status_in),
    .data_out (status_synced)
  );

endmodule
