-- Cycle-level model of the pod's lookup pipeline around the table commit.
-- All lines of the pair (S at Ls, F at Lf) are committed, so the line
-- pointers send every lookup of S or F to its new location. The commit then
-- rewrites remap[S] and remap[F] through the single SRAM port, one word a
-- cycle (one write when both entries share a word), holding lookups off the
-- port. The override must last until no lookup that read a table word before
-- the last write is still ahead of the check; it is counted in pipeline
-- advances because the output register can wait for a credit at any cycle.
-- FIXED_OVERRIDE_CYCLES > 0 re-creates design-review finding DR-6.

const
  LOOKUPS : 4;
  FIXED_OVERRIDE_CYCLES : 0;

type
  Page : enum { PS, PF };
  Stage : record
    valid : boolean;
    page : Page;
    read_new : boolean;
  end;
  Phase : enum { BEFORE, WRITE_FIRST, WRITE_SECOND, AFTER };

var
  issued : 0..LOOKUPS;
  input_stage : Stage;
  read_stage : Stage;
  check_stage : Stage;
  output_stage : Stage;
  updated : array [Page] of boolean;
  same_word : boolean;
  phase : Phase;
  override : boolean;
  override_count : 0..LOOKUPS;
  override_timer : 0..3;

procedure clear_stage (var s : Stage);
begin
  s.valid := false;
  undefine s.page;
  undefine s.read_new;
end;

ruleset word_shared : boolean do
  startstate "all lines committed"
    issued := 0;
    clear_stage(input_stage);
    clear_stage(read_stage);
    clear_stage(check_stage);
    clear_stage(output_stage);
    for p : Page do updated[p] := false; endfor;
    same_word := word_shared;
    phase := BEFORE;
    override := true;
    override_count := 0;
    override_timer := 0;
  endstartstate;
endruleset;

-- one clock edge; credit and a new lookup are the free inputs
ruleset credit : boolean; arrive : boolean; arrive_page : Page; begin_commit : boolean do
  rule "clock"
    (arrive -> issued < LOOKUPS) &
    (begin_commit -> phase = BEFORE)
  ==>
  var output_moves : boolean;
  var check_moves : boolean;
  var port_busy : boolean;
  var read_moves : boolean;
  var input_moves : boolean;
  var route_new : boolean;
  var last_write : boolean;
  begin
    -- output register hands its request to the merge
    output_moves := !output_stage.valid | credit;

    -- check stage routes into the output register
    check_moves := output_moves;
    if check_moves & check_stage.valid then
      if override then
        route_new := true;
      else
        route_new := check_stage.read_new;
      endif;
      assert route_new "lookup sent to the old location after the swap";
    endif;

    -- the commit's write owns the SRAM port this cycle
    port_busy := phase = WRITE_FIRST | phase = WRITE_SECOND;
    read_moves := check_moves & !port_busy;
    input_moves := read_moves | !read_stage.valid;

    -- table writes
    last_write := false;
    if phase = WRITE_FIRST then
      updated[PS] := true;
      if same_word then
        updated[PF] := true;
        last_write := true;
        phase := AFTER;
      else
        phase := WRITE_SECOND;
      endif;
    elsif phase = WRITE_SECOND then
      updated[PF] := true;
      last_write := true;
      phase := AFTER;
    elsif begin_commit then
      phase := WRITE_FIRST;
    endif;

    -- override end, counted in advances past the check
    if override & phase = AFTER then
      if FIXED_OVERRIDE_CYCLES > 0 then
        if last_write then
          override_timer := FIXED_OVERRIDE_CYCLES;
        elsif override_timer > 1 then
          override_timer := override_timer - 1;
        else
          override := false;
        endif;
      else
        if last_write then
          -- lookups that read before this write and are not yet checked
          override_count := 0;
          if check_stage.valid & !check_moves then
            override_count := 1;
          endif;
          if override_count = 0 then
            override := false;
          endif;
        elsif check_moves & check_stage.valid then
          override_count := override_count - 1;
          if override_count = 0 then
            override := false;
          endif;
        endif;
      endif;
    endif;

    -- advance the stages
    if output_moves then
      if check_moves then
        output_stage := check_stage;
      else
        clear_stage(output_stage);
      endif;
    endif;
    if check_moves then
      if read_moves then
        check_stage := read_stage;
        if check_stage.valid then
          -- the word is read at this edge, before any write of the commit
          check_stage.read_new := updated[check_stage.page];
        endif;
      else
        clear_stage(check_stage);
      endif;
    endif;
    if input_moves then
      read_stage := input_stage;
    endif;
    if input_moves then
      if arrive then
        input_stage.valid := true;
        input_stage.page := arrive_page;
        undefine input_stage.read_new;
        issued := issued + 1;
      else
        clear_stage(input_stage);
      endif;
    endif;
  endrule;
endruleset;

invariant "override ends only when no stale lookup is ahead of the check"
  !override -> !(check_stage.valid & !check_stage.read_new);
