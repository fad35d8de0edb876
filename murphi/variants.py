#!/usr/bin/env python3
# ===========================================================================
# variants.py : planted faults and literal specification rules
# ===========================================================================

"""Write a copy of a model with one named change applied.

    variants.py NAME OUTPUT     write the changed model
    variants.py --expect NAME   print the failure that the change must cause
    variants.py --list GROUP    print the names in GROUP (planted, literal,
                                config)

Every replaced text must occur exactly once in the model, so a change that
no longer applies stops the run instead of silently checking the original.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

RATE_TABLE_AT_WRITE = [
    ("    rate_table[f] := s.rate;\n", ""),
    ("      records[pipe[WRITE].flow] := pipe[WRITE].result;\n",
     "      records[pipe[WRITE].flow] := pipe[WRITE].result;\n"
     "      rate_table[pipe[WRITE].flow] := pipe[WRITE].result.q.k;\n"),
    ('invariant "rate table equals the issue-order rate"\n',
     'invariant "rate table equals the issue-order rate" true |\n'),
]

# With two flows the head update FIFO holds at most two triggers, so the
# credits run out only when there is one.
ONE_CREDIT = [
    ("  CREDITS   : 4;", "  CREDITS   : 1;"),
]

NO_DESCRIPTOR_ERROR = [
    ("  & (!failing | (isundefined(error_flow)",
     "  & !failing & (true | (isundefined(error_flow)"),
]

VARIANTS = {
    # planted faults
    "messages_no_head_update": ("planted", "flow_messages", [
        ("      r.head_desc := d;\n      push_head_update(f, NewHead);\n",
         "      r.head_desc := d;\n"),
    ], "deadlock|liveness"),
    "pipeline_no_oldest_bypass": ("planted", "flow_pipeline", [
        ("      if pipe[OLDEST].valid & pipe[OLDEST].flow = m.flow then",
         "      if false then"),
    ], "read a stale"),
    "pipeline_no_queue_bypass": ("planted", "flow_pipeline", [
        ("        if pipe[COMPUTE+1].queue then",
         "        if false then"),
    ], "read a stale"),
    "pipeline_rate_write_keeps_finish": ("planted", "flow_pipeline", [
        ("        c.result := apply(c.kind, operand, c.rate);\n"
         "        assert c.result = c.after",
         "        c.result := apply(c.kind, operand, c.rate);\n"
         "        if c.kind = RateWrite then\n"
         "          c.result.p := operand.p;\n"
         "        end;\n"
         "        assert c.result = c.after"),
    ], "differs from issue order"),
    "pipeline_no_credit": ("planted", "flow_pipeline", ONE_CREDIT + [
        ("  if takes_credit(kind) & credits = CREDITS then",
         "  if false then"),
        ("  credits    : 0..CREDITS;", "  credits    : 0..8;"),
        ('invariant "credits cover the sequencer"\n',
         'invariant "credits cover the sequencer" true |\n'),
    ], "sequencer overflow"),

    # configurations that must pass
    "pipeline_one_credit": ("config", "flow_pipeline", ONE_CREDIT, ""),

    # every head creates or replaces the scheduler entry, and a grant voids
    # no head that is still on its way
    "messages_no_void": ("literal", "flow_messages", [
        ("    void_heads(f);\n", ""),
        ("  if !exists i : 0..LINK_DEPTH-1 do i < grant_count & grants[i].flow = h.flow end then",
         "  if true then"),
    ], "head timed at a stale rate|grant for a|new head for a flow"),

    # a stop discards the scheduled head and removes it at the scheduler
    "messages_remove_on_stop": ("literal", "flow_messages", [
        ("HeadKind : enum { NewHead, Retime };",
         "HeadKind : enum { NewHead, Retime, Remove };"),
        ("  HD_DEPTH    : 3;", "  HD_DEPTH    : 4;"),
        ("    kept := (r.head = Scheduled ? 1 : 0);",
         "    kept := 0;\n    if r.head = Scheduled then\n"
         "      push_head(f, Remove, r.head_desc.seq, r.k);\n    end;"),
        ("    if r.head = Waiting then\n      r.head := NoHead;",
         "    if r.head != NoHead then\n      r.head := NoHead;"),
        ('''      assert h.kind = Retime | !e.valid "new head for a flow that already has one";
      e.valid := true;
      e.seq := h.seq;
      e.k := h.k;''',
         '''      if h.kind = Remove then
        e.valid := false;
        undefine e.seq;
        undefine e.k;
      else
        assert h.kind = Retime | !e.valid "new head for a flow that already has one";
        e.valid := true;
        e.seq := h.seq;
        e.k := h.k;
      end;'''),
    ], "grant for a flow without a scheduled head"),

    # a grant fetches the descriptor behind the head and the cache whenever
    # the flow holds more frames than those, addressed from cached lengths
    "messages_fetch_behind_cache": ("literal", "flow_messages", [
        ('''    c.fetch := false;
    r.used := r.used - words(r.head_desc.size);''',
         '''    c.fetch := false;
    if r.frames > 1 + r.cache_count then
      c.fetch := true;
      c.fetch_addr := advance(r.read_ptr, words(r.head_desc.size));
      for i : 0..CACHE-1 do
        if i < r.cache_count then
          c.fetch_addr := advance(c.fetch_addr, words(r.cache[i].size));
        end;
      end;
      r.fetching := true;
    end;
    r.used := r.used - words(r.head_desc.size);'''),
        ("    fetch_next(f, true, c);\n    push_command(c);",
         "    push_command(c);"),
        ('      assert r.fetching "descriptor fill without a fetch";\n', ""),
        ("      undefine c;\n      fetch_next(f, false, c);\n", ""),
    ] + NO_DESCRIPTOR_ERROR, "descriptor installed out of order"),

    # a fill only enters the cache, even when the flow has no head
    "messages_fill_into_cache": ("literal", "flow_messages", [
        ("      install(f, m.desc);\n      undefine c;",
         "      assert r.cache_count < CACHE \"descriptor cache overflow\";\n"
         "      r.cache[r.cache_count] := m.desc;\n"
         "      r.cache_count := r.cache_count + 1;\n      undefine c;"),
    ] + NO_DESCRIPTOR_ERROR, "descriptor cache overflow|deadlock|liveness"),

    # a commit installs the head or takes any free cache entry
    "messages_commit_into_cache": ("literal", "flow_messages", [
        ("      if r.frames = on_chip(r) & room(r) then",
         "      if room(r) then"),
    ] + NO_DESCRIPTOR_ERROR, "descriptor installed out of order"),

    # two operations on one flow in consecutive cycles, with the record
    # computed over two cycles
    "pipeline_adjacent_operations": ("literal", "flow_pipeline", [
        ("    phase % 2 = 1 & !head_ready() & !near(f) & legal(kind, f, shadow[f])",
         "    phase % 2 = 1 & !head_ready() & legal(kind, f, shadow[f])"),
        ("  return seq_count > 0 & !near(sequencer[0].flow);",
         "  return seq_count > 0;"),
    ], "read a stale|stale policer part"),

    # a descriptor fill acts only on an outstanding fetch, so the fill that
    # fails a frame after an SRAM domain reset is ignored
    "messages_failure_fill_ignored": ("literal", "flow_messages", [
        ("    if m.bad then\n      r.fetching := false;\n      if !r.stopped then",
         "    if m.bad then\n      if r.fetching & !r.stopped then\n        r.fetching := false;"),
    ], "partly written frame committed"),

    # the rate table is a copy of k written back with the record
    "pipeline_rate_table_at_write": ("literal", "flow_pipeline",
        RATE_TABLE_AT_WRITE, "differs from issue order"),

    # as above, with refills held to the issue-order rate so that the
    # head update shows the fault
    "pipeline_rate_table_head_update": ("literal", "flow_pipeline",
        RATE_TABLE_AT_WRITE + [
        ("  elsif kind = Refill | kind = HeadUpdate | kind = Retime then",
         "  elsif kind = Refill then\n    s.rate := shadow[f].q.k;\n"
         "  elsif kind = HeadUpdate | kind = Retime then"),
    ], "differs from issue order"),
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def write_variant(name, output):
    group, model, changes, expect = VARIANTS[name]
    with open(os.path.join(HERE, model + ".m")) as handle:
        text = handle.read()
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            sys.exit(f"variants.py: {name}: text to replace occurs {count} times:\n{old}")
        text = text.replace(old, new)
    with open(output, "w") as handle:
        handle.write(text)


def main(argv):
    if len(argv) == 3 and argv[1] == "--expect":
        print(VARIANTS[argv[2]][3])
    elif len(argv) == 3 and argv[1] == "--list":
        print(" ".join(n for n, v in VARIANTS.items() if v[0] == argv[2]))
    elif len(argv) == 3 and argv[1] in VARIANTS:
        write_variant(argv[1], argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
