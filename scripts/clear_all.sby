[tasks]
prove
bmc

[options]
prove: mode prove
bmc: mode bmc
bmc: depth 32
multiclock on
timeout 1800
vcd_sim on

# PDR gives the proof without a bound. The bounded search finds a short difference sooner.
[engines]
prove: abc pdr
bmc: abc bmc3

[script]
read_slang icg_model.sv brm_clock_gate.sv brm_solver_mult.sv brm_solver_lane.sv brm_solver.sv brm_rast_if.sv brm_xbar.sv brm_out.sv brm_out_mutant.sv clear_all_miter.sv --top brm_clear_all_miter
prep -top brm_clear_all_miter

# Both output stages start from zero, so that they start in one state. The front end starts anywhere.
select -assert-min 1 t:$*dff* a:src=brm_out*.sv* %i
setundef -zero -init t:$*dff* a:src=brm_out*.sv* %i
flatten
opt_merge

[file icg_model.sv]
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

[files]
@RTL@/brm_clock_gate.sv
@RTL@/brm_solver_mult.sv
@RTL@/brm_solver_lane.sv
@RTL@/brm_solver.sv
@RTL@/brm_rast_if.sv
@RTL@/brm_xbar.sv
@RTL@/brm_out.sv
@ROOT@/scripts/clear_all_miter.sv
@PROOF_DIR@/brm_out_mutant.sv
