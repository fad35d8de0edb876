// ===========================================================================
// bench.svh : case bookkeeping shared by the unit benches
// ===========================================================================

int    cases_passed = 0;
int    cases_failed = 0;
int    case_errors  = 0;
string case_name    = "";
string case_message = "";

task automatic case_begin(input string name);
    case_name    = name;
    case_errors  = 0;
    case_message = "";
endtask

function automatic void check(input bit condition, input string message);
    if (!condition) begin
        if (case_errors == 0)
            case_message = message;
        case_errors++;
    end
endfunction

task automatic case_end();
    if (case_errors == 0) begin
        cases_passed++;
        $display("pass  %s", case_name);
    end else begin
        cases_failed++;
        $display("FAIL  %s: %s (%0d errors)", case_name, case_message, case_errors);
    end
    case_name = "";
endtask

// The summary is the last line the bench prints. The simulation loop stops
// on bench_result and returns a non-zero status on any failure.
import "DPI-C" function void bench_result(input int passed, input int failed);

event never;

task automatic bench_finish();
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $fflush;
    bench_result(cases_passed, cases_failed);
    @(never);
endtask

// A bench that hangs counts the running case as failed.
task automatic bench_timeout(input realtime limit);
    #(limit);
    if (case_name != "") begin
        check(1'b0, "time-out");
        case_end();
    end
    cases_failed++;
    $display("FAIL  bench time-out at %0t", $realtime);
    bench_finish();
endtask
