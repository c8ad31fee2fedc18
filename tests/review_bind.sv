// ============================================================================
// review_bind.sv : binds the review probe into the design
// ============================================================================

bind tdf review_probe #(.READS(READS_IN_FLIGHT)) u_review (
  .clk                  (clk),
  .reset                (core_reset),

  .context_ready        (u_context_pipe.init_done),
  .put_issue            (u_context_pipe.bank_put_issue),
  .put_bank             (u_context_pipe.bank_put_bank),
  .writeback            (u_context_pipe.writeback),
  .writeback_bank       (u_context_pipe.writeback_bank),
  .miss_fire            (u_context_pipe.miss_fire),
  .miss_queue           (u_context_pipe.miss_queue),
  .deferred_read        (u_context_pipe.deferred_read),
  .read_bank            (u_context_pipe.read_bank),
  .misc_exit            (u_context_pipe.misc_exit),
  .exit_writes          (u_context_pipe.x3_writes),
  .exit_bypass          (u_context_pipe.x3_bypass),
  .exit_queue           (u_context_pipe.x3_op.queue),
  .put_valid            (u_context_pipe.bank_put_valid),

  .misc_head_valid      (u_context_pipe.misc_head_valid),
  .misc_head_queue      (u_context_pipe.misc_head_queue),
  .misc_head_kind       (u_context_pipe.misc_head.kind),
  .misc_pass            (u_context_pipe.misc_pass),
  .misc_lane_held       (u_context_pipe.lane_head_holds[2]),

  .allocation_valid     (u_context_pipe.allocation_valid),
  .allocation_ready     (u_context_pipe.allocation_ready),
  .reads_in_flight      (u_read_tracker.reads_in_flight),
  .allocation_fire      (u_read_tracker.allocation_fire),
  .allocate_index       (6'(u_read_tracker.allocate_index)),
  .released             (64'(u_read_tracker.release_select)),

  .link_ready           (u_link_store.init_done),
  .flags_valid          (u_link_store.flags_valid),
  .flags_ready          (u_link_store.flags_ready),
  .next_request         (u_link_store.next_write_valid),
  .next_request_block   (u_link_store.next_write.block),
  .next_writeback       (u_link_store.writeback_valid[0]),
  .next_writeback_block (u_link_store.next_taken.block),
  .next_writeback_grant (u_link_store.writeback_grant[0]),
  .walk_valid           (u_link_store.walk_valid),
  .walk_ready           (u_link_store.walk_ready),
  .walk_block           (u_link_store.walk_block),
  .walk_trusted         ({u_chainer1.walk_tags[u_chainer1.walk_send].next_trusted,
                          u_chainer0.walk_tags[u_chainer0.walk_send].next_trusted})
);
