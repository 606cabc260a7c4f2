// The tail check alone on the contexts unit, for six contexts
bind hce_contexts hce_contexts_environment #(.N(NUM_CONTEXTS), .INVARIANTS(1'b0)) u_environment (
  .*,
  .tail_read   (load_tail),
  .open_event  ({g_context[5].open_event, g_context[4].open_event, g_context[3].open_event,
                   g_context[2].open_event, g_context[1].open_event, g_context[0].open_event}),
  .commit_keep ({g_context[5].commit_keep, g_context[4].commit_keep, g_context[3].commit_keep,
                   g_context[2].commit_keep, g_context[1].commit_keep, g_context[0].commit_keep})
);
