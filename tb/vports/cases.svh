// ===========================================================================
// cases.svh : case wrappers shared by the port benches
// ===========================================================================

case_log log = new();

function automatic void begin_case(input string title);
    log.begin_case(title);
endfunction

function automatic void expect_that(input bit condition, input string message);
    log.check(condition, message);
endfunction

function automatic void end_case();
    log.end_case();
endfunction

function automatic void finish_bench();
    log.finish();
endfunction

// A hung case is a failure, never a skip.
task automatic watchdog(input realtime limit);
    #(limit);
    if (log.title != "") begin
        log.check(1'b0, "time-out");
        log.end_case();
    end
    log.failed++;
    $display("FAIL  bench time-out at %0t", $realtime);
    log.finish();
endtask
