Top crossbar: copies loaded by their own slice
==============================================

The top's worst routed paths run from a slice's ``wdat_ready`` pin into the
held-beat copies of the crossbar (-43.7 ps in the routed top of 3c648cd and
-44.5 ps in its sign-off slack check). Each group of held-beat bits had one
load enable, the OR of all four slices' ready terms, and that enable fed the
copies kept at every slice's pins, so every ready path ran through logic
shared by the four copies. In the placed top of 562f530 the worst such path
runs from slice 0's ready into slice 2's copy over 678 um of wire
(-25.1 ps). In the routed top the worst path (-43.7 ps) ends at slice 0's
own copy, 134 um from the pin in a straight line but after 738 um of wire
through the shared enable.

The change tried gives each slice's copy a load enable of its own. While the
held beat of a group is for another slice, or no beat is held, the copy
takes the register's next value every cycle, since its slice does not read
it then, and while the beat is its slice's it loads on that slice's ready
alone. The change was made on a branch (``xbar``, 64e8468) and was not
merged. Its difference to the crossbar::

  @@ -140,6 +140,7 @@ module wsb_crossbar (
     logic [1:0][GROUPS-1:0] group_valid;
     logic [1:0][GROUPS-1:0][1:0] group_slice;
     logic [1:0][GROUPS-1:0] group_load;
  +  logic [3:0][1:0][GROUPS-1:0] copy_load;
   
     always_comb begin
       for (int p = 0; p < 2; p++) begin
  @@ -154,6 +155,24 @@ module wsb_crossbar (
       end
     end
   
  +  // Each slice's copy loads on that slice's ready alone. While the held
  +  // beat of a group is for another slice, or no beat is held, the copy takes
  +  // the register's next value every cycle, since its slice does not read it
  +  // then; so it holds the same beat as the shared register whenever its
  +  // slice reads it, and no slice's ready travels to another slice's copy.
  +  always_comb begin
  +    for (int s = 0; s < 4; s++) begin
  +      for (int p = 0; p < 2; p++) begin
  +        for (int g = 0; g < GROUPS; g++) begin
  +          copy_load[s][p][g] = !group_valid[p][g] || (group_slice[p][g] != 2'(s));
  +          if (order_valid[s] && wdat_ready[s] && (order_head[s] == 1'(p))) begin
  +            copy_load[s][p][g] = 1'b1;
  +          end
  +        end
  +      end
  +    end
  +  end
  +
     always_ff @(posedge clk) begin
       if (rst) begin
         use_spare <= '0;
  @@ -179,7 +198,7 @@ module wsb_crossbar (
         end
         for (int s = 0; s < 4; s++) begin
           for (int b = 0; b < WDAT_BITS; b++) begin
  -          if (group_load[p][b / GROUP_BITS]) begin
  +          if (copy_load[s][p][b / GROUP_BITS]) begin
               beat_copy[s][p][b] <= use_spare[p][b / GROUP_BITS] ? beat_spare[p][b] : beat_in[p][b];
             end
           end


Checks on the changed RTL:

- the bench in the four-state simulator and in the sign-off bench gave the
  same figures as before (workload 555, fence latency 7, edge 496), and the
  same cycle counts in the workload, edge, orders and retries runs
- coverage with the edge run left out (a scratch checkout whose design
  description drops that run): 99.36 % of lines and 99.04 % of branches
- mutants in the same checkout: 25 of 30 in the whole draw (85 % needed)
  and 16 of 20 in the control draw (70 % needed), with five and four
  survivors, none in the crossbar

Placement of the top with the same slice, floorplan, grid and scripts:

================================== ============== ==============
figure                             562f530        branch xbar
================================== ============== ==============
synthesized cells                  68,642         66,654
placed cells (no taps)             102,456        102,600
cell area                          13,452.5 um2   13,669.3 um2
setup WNS before repair            -598.2 ps      -494.4 ps
setup WNS after repair             -43.0 ps       -297.3 ps
setup TNS after repair             -1,871 ps      -63,571 ps
worst path into a held-beat copy   -25.1 ps       -93.6 ps
================================== ============== ==============

The placements were repeated at six and eight threads and gave the same
figures, so the difference is not a matter of the thread count. The worst
paths of the changed top are not in the crossbar. They start at the center
reset register ``center_rst[2]`` and end in the fence unit, with 45 buffers
on 900 um of wire, and the response queue paths next to them miss by up to
208 ps over 250 um. Repair took a different course on the changed netlist
and did not recover the reset fanout. The copy of slice 0 that the worst
held-beat path ends on was placed 146 um from that slice's pins, so the
placer did not keep the copies at their slices either.

The change is not merged, because the placed top is far worse and the
reason lies in how the placer and repair treat the whole netlist, which one
trial cannot separate from the change itself. The held-beat paths stay the
top's worst routed paths. Not tried: placement guides that hold each copy
at its slice's pins, and a reset tree for the center region built ahead of
repair.
