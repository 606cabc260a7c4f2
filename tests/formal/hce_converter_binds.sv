// Checks of the converter proof
bind hce_converter hce_beat_framing #(.ASSUME(1'b1)) u_beat_framing (.*);

bind hce_converter hce_commit_order #(.ASSUME(1'b0)) u_commit_order (
  .clk            (clk),
  .reset          (reset),
  .grant_valid    (grant_valid),
  .grant_taken    (grant_taken),
  .grant_context  (grant_context),
  .commit_valid   (commit_valid),
  .commit_context (commit_context),
  .taken_count    (),
  .taken_oldest   (),
  .taken_newest   ()
);
