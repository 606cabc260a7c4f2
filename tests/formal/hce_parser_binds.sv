// Checks of the parser proof
bind hce_parser hce_beat_framing #(.ASSUME(1'b0)) u_beat_framing (.*);
