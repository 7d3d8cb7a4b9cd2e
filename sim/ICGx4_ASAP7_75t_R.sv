// ============================================================================
// ICGx4_ASAP7_75t_R.sv : simulation model of the upsized clock gate cell
// ============================================================================

// The cell has the function of ICGx1 with a stronger output.
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
