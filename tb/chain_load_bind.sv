// Binds the chain load probe into the top of the design
bind quartzsite_tpf chain_load_probe u_chain_load_probe (
  .clk             (core_clk),
  .rst             (core_rst),
  .counts          (u_regs.counts),
  .events          (events),
  .clear           (u_regs.clear),
  .busy            (u_chain.busy),
  .grant           (u_chain.grant),
  .learn_valid     (u_chain.learn_valid),
  .learn_push      (u_chain.learn_push),
  .learn_drop      (u_chain.learn_drop),
  .learn_pop       (u_chain.learn_pop),
  .learn_ready     (u_chain.learn_ready),
  .hop_found       (u_chain.hop_found),
  .conf_push       (u_chain.conf_push),
  .conf_drop       (u_chain.conf_drop),
  .conf_pop        (u_chain.conf_pop),
  .conf_ready      (u_chain.conf_ready),
  .ram_write       (u_chain.ram_write),
  .updater_idle    (u_chain.u_updater.state == 2'd0),
  .updater_writing (u_chain.u_updater.state == 2'd2)
);
