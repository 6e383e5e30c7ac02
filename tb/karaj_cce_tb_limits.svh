  // every slot filled with tx_ready low: with nothing leaving, the store takes at least STORE_ADMITTED
  // descriptors and then holds desc_ready low, so that a slot lost to earlier traffic shows as a short
  // fill. The traffic then resumes, and every descriptor taken must still leave in order.
  task automatic fill_store(int low_size, int high_size);
    int low_run = 0;
    int taken = env.descriptors;
    env.tx_ready_percent = 0;
    for (int index = 0; index < 1300; index++)
      push_any(0, 256, low_size, high_size);
    while (low_run < 64) begin
      tick();
      low_run = env.desc_ready === 1'b1 ? 0 : low_run + 1;
      if (env.host.pending.size() == 0) begin
        env.common.fail("the engine took 1300 descriptors with tx_ready low");
        break;
      end
    end
    taken = env.descriptors - taken;
    env.common.info($sformatf("the store took %0d descriptors with tx_ready low", taken));
    if (taken < STORE_ADMITTED)
      env.common.fail($sformatf("the engine took %0d descriptors with tx_ready low, fewer than %0d", taken,
                                STORE_ADMITTED));
    env.host.pending.delete();
    env.tx_ready_percent = 100;
  endtask
