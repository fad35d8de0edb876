// ===========================================================================
// random.svh : random held and shared traffic with line losses
// ===========================================================================

    // Flows 0 to 7 are held and 8 to 15 are not. Offered traffic runs a
    // little above the port rate, so eg_free refuses frames now and then.
    task automatic case_random(input int seed);
        frame_record f;
        bit          seen_held[16];
        int          loss_at[2];
        int          frames_sent;
        void'($urandom(seed));
        start_case($sformatf("random_seed_%0d", seed));
        jitter_max = 3;
        loss_at[0] = 150 + $urandom % 100;
        loss_at[1] = 450 + $urandom % 100;
        for (int i = 0; i < 16; i++)
            seen_held[i] = 1'b0;

        for (int n = 0; n < 700; n++) begin
            int flow = $urandom % 16;
            int length = $urandom % 4 == 0 ? 1522 - $urandom % 100 : 64 + $urandom % 700;
            int offset = -800 + $urandom % 9800;
            if (offset > -7 && offset < 7)
                offset = 7;
            f = send(flow, length, flow < 8, offset, 2, $urandom % 5 == 0 ? 6 : 3);
            if (flow < 8 && !seen_held[flow]) begin
                f.barrier = 1'b1;
                seen_held[flow] = 1'b1;
            end
            f.errored  = $urandom % 20 == 0;
            f.stamp_ok = flow >= 8 || $urandom % 50 != 0;
            if ($urandom % 33 == 0)
                f.abort_at = $urandom % f.words();
            f.gap_before = (length + 20) * (70 + $urandom % 50) / 100 - f.words() * 3;
            if (f.gap_before < 0)
                f.gap_before = 0;

            while (jobs.size() > 1)
                tick(1);
            for (int loss = 0; loss < 2; loss++)
                if (n == loss_at[loss]) begin
                    while (writing != null)
                        tick(1);
                    tick($urandom % 300);
                    line_request = 1'b0;
                    tick(1000 + $urandom % 3000);
                    if (loss == 1)
                        time_base += $urandom % 200000;
                    line_request = 1'b1;
                end
        end
        drain(1000000);
        frames_sent = 0;
        for (int i = 0; i < frames.size(); i++)
            if (frames[i].state == SENT)
                frames_sent++;
        note($sformatf("%0d frames sent, %0d refused, %0d late at commit, %0d out-of-range stamps",
                       frames_sent, refused_frames, expected_late, count_ranged()));
        end_case();
    endtask

    function automatic int count_ranged();
        int count = 0;
        for (int i = 0; i < frames.size(); i++)
            if (frames[i].hold && !frames[i].stamp_ok && frames[i].state == SENT)
                count++;
        return count;
    endfunction
