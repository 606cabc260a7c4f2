// Checks of the converter's request proof
bind hce_converter hce_beat_framing #(.ASSUME(1'b1)) u_beat_framing (.*);
bind hce_converter hce_request_protocol #(.ASSUME(1'b0)) u_request_protocol (.*);
