Memory fill rates over 32 seeds
===============================

The bench at 15daeef, built by ``scripts/run_bench.sh`` (Verilator) with the
probe below applied in a scratch copy, run at ``+period_ns=1.176`` on seeds 1
to 32 of each workload. Every run ended ``BENCH PASS``. Memory answers after
20 cycles (the model's ``memory_delay``), ``CTRL`` is 0, ``INGRESS_DEPTH`` is
3 and the router returns each credit after 1 or 2 cycles.

Workloads
---------

- ways 0 to 3 in turn: ``+test=workload +seed=N``, the bench's memory fill
  phase unchanged (a ``GETS`` miss every two cycles, consecutive misses to
  ways 0, 1, 2 and 3, refused misses retried after 6 to 30 cycles). The
  rate counts the answers whose first beat falls after that of request 40
  and up to that of request 189 (counting from 0), over that span.
- empty bank: ``+test=fills +seed=N``. A ``GETS`` miss every two cycles for
  1,200 cycles, each to a random set that still has a free way, refused
  misses retried after 1 to 4 cycles. The rate counts the answers whose
  first beat falls in cycles 100 to 1,099 of the stream, over 1,000 cycles.
- full bank: ``+test=fills +full +seed=N``. Every way of every set first
  holds a line that was read and then given up by its reader (clean, no
  sharer); then the same stream to random sets, each miss evicting such a
  line.

Results
-------

=====================  ============  ====================
workload               rate, lowest  rate, highest
=====================  ============  ====================
ways 0 to 3 in turn    0.354 (18)    0.417 (9)
empty bank             0.316 (2)     0.366 (3)
full bank              0.321 (8)     0.377 (4)
=====================  ============  ====================

Seeds in brackets. Means over the 32 seeds: 0.390, 0.350 and 0.352; 19 of
the 32 workload seeds fall below 0.396. The bench figure
``memory_fills_per_100_cycles`` divides a fixed 149 answers by the span, so
it ranges from 29.9 (seed 20) to 56.4 (seed 9) where request 40 or 189 is
retried and its first beat moves; seed 1, the bench's run, gives 41.0.

====  ====  =======  =====  ======  =====  ====
seed  span  answers  rate   figure  empty  full
====  ====  =======  =====  ======  =====  ====
1     363   148      0.408  41.0    0.347  0.358
2     318   128      0.403  46.9    0.316  0.348
3     390   148      0.380  38.2    0.366  0.365
4     375   150      0.400  39.7    0.352  0.377
5     387   149      0.385  38.5    0.337  0.337
6     300   120      0.400  49.7    0.351  0.364
7     376   147      0.391  39.6    0.342  0.354
8     377   147      0.390  39.5    0.359  0.321
9     264   110      0.417  56.4    0.335  0.353
10    395   145      0.367  37.7    0.356  0.351
11    381   150      0.394  39.1    0.358  0.354
12    374   148      0.396  39.8    0.347  0.328
13    362   149      0.412  41.2    0.363  0.351
14    374   146      0.390  39.8    0.354  0.355
15    365   141      0.386  40.8    0.343  0.368
16    379   145      0.383  39.3    0.345  0.355
17    363   145      0.399  41.0    0.348  0.341
18    401   142      0.354  37.2    0.358  0.356
19    373   147      0.394  39.9    0.356  0.349
20    499   188      0.377  29.9    0.354  0.357
21    370   149      0.403  40.3    0.356  0.353
22    370   146      0.395  40.3    0.348  0.355
23    411   147      0.358  36.3    0.343  0.344
24    404   148      0.366  36.9    0.357  0.365
25    378   147      0.389  39.4    0.357  0.350
26    366   147      0.402  40.7    0.330  0.350
27    372   148      0.398  40.1    0.358  0.349
28    372   148      0.398  40.1    0.355  0.360
29    323   125      0.387  46.1    0.363  0.344
30    333   118      0.354  44.7    0.352  0.351
31    370   147      0.397  40.3    0.355  0.352
32    363   149      0.410  41.0    0.336  0.355
====  ====  =======  =====  ======  =====  ====

``span`` is the cycles from request 40's first beat to request 189's,
``answers`` those counted in it, ``figure`` the bench's figure, ``empty``
and ``full`` the answers in 1,000 cycles divided by 1,000.

Probe
-----

Applied to ``tb/komarom_tb.sv`` of 15daeef; not part of the bench::

  diff --git a/tb/komarom_tb.sv b/tb/komarom_tb.sv
  index 9da6054..953c026 100644
  --- a/tb/komarom_tb.sv
  +++ b/tb/komarom_tb.sv
  @@ -974,6 +974,61 @@ module komarom_tb;
       return real'(busiest) / cycles;
     endfunction
   
  +  // probe: memory fills with a 1 to 4 cycle retry, in an empty or a full bank of clean lines
  +  task automatic test_fills();
  +    bit full = $test$plusargs("full");
  +    request_record stream [$];
  +    logic [43:0] filled [$];
  +    int lines_in_set [SETS];
  +    int start;
  +    int answers = 0;
  +    int victims = 0;
  +    int retries;
  +    link_valid_percent = 100;
  +    bring_up();
  +    credit_delay_min = 1;
  +    credit_delay_max = 2;
  +    foreach (lines_in_set[set]) lines_in_set[set] = 0;
  +    if (full) begin
  +      for (int w = 0; w < WAYS; w++)
  +        for (int set = 0; set < SETS; set++) begin
  +          filled.push_back(new_home_line(set));
  +          void'(model.core_request(random_range(0, CORES - 1), filled[$], OP_GETS));
  +          wait_cycles(2);
  +        end
  +      wait_quiet(40000);
  +      foreach (filled[k]) begin
  +        line_record record = model.line(filled[k]);
  +        for (int core = 0; core < CORES; core++)
  +          if (record.core_state[core] != CORE_INVALID) void'(model.evict(core, filled[k]));
  +        wait_cycles(1);
  +      end
  +      wait_quiet(40000);
  +    end
  +    model.retry_delay_min = 1;
  +    model.retry_delay_max = 4;
  +    if (full) foreach (lines_in_set[set]) lines_in_set[set] = WAYS;
  +    retries = model.count_retry;
  +    start = cycle;
  +    while (cycle < start + 1200) begin
  +      int set = random_range(0, SETS - 1);
  +      if (!full)
  +        for (int tries = 0; tries < 400 && lines_in_set[set] >= WAYS; tries++)
  +          set = random_range(0, SETS - 1);
  +      if (lines_in_set[set] >= WAYS) victims++;
  +      lines_in_set[set]++;
  +      stream.push_back(model.core_request(random_range(0, CORES - 1), new_home_line(set), OP_GETS));
  +      wait_cycles(2);
  +    end
  +    wait_quiet();
  +    foreach (stream[k])
  +      if (stream[k].first_beat_cycle >= start + 100 && stream[k].first_beat_cycle < start + 1100)
  +        answers++;
  +    $display("PROBE fills %s requests %0d victims %0d retries %0d answers %0d rate %0.4f",
  +             full ? "full" : "empty", stream.size(), victims, model.count_retry - retries, answers,
  +             answers / 1000.0);
  +  endtask
  +
     task automatic test_workload();
       logic [43:0] peak_lines [$];
       logic [43:0] owned_lines [$];
  @@ -1133,6 +1188,16 @@ module komarom_tb;
       end
       wait_quiet();
       fill_span = paced[189].first_beat_cycle - paced[40].first_beat_cycle;
  +    begin
  +      int in_span = 0;
  +      int late = 0;
  +      foreach (paced[k])
  +        if (paced[k].first_beat_cycle > paced[40].first_beat_cycle &&
  +            paced[k].first_beat_cycle <= paced[189].first_beat_cycle) in_span++;
  +      for (int k = 41; k <= 189; k++) if (paced[k].first_beat_cycle > paced[189].first_beat_cycle) late++;
  +      $display("PROBE ways span %0d answers %0d late %0d rate %0.4f", fill_span, in_span, late,
  +               1.0 * in_span / fill_span);
  +    end
   
       // uncontended read hits, at the home and at a replica
       latency = 0;
  @@ -3069,6 +3134,7 @@ module komarom_tb;
   
       case (test_name)
         "workload": test_workload();
  +      "fills": test_fills();
         "latency": test_latency();
         "random": test_random();
         "races": test_races();

Commands, from a checkout with the probe applied::

  BENCH_OUT=build/fills scripts/run_bench.sh +test=workload
  for s in $(seq 1 32); do
    build/fills/obj/Vkomarom_tb +test=workload +seed=$s +period_ns=1.176
    build/fills/obj/Vkomarom_tb +test=fills +seed=$s +period_ns=1.176
    build/fills/obj/Vkomarom_tb +test=fills +full +seed=$s +period_ns=1.176
  done | grep PROBE
