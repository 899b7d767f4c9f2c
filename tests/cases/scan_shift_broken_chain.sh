#!/usr/bin/env bash
# ============================================================================
# scan_shift_broken_chain.sh  deliberate fault: chain 3 skips a flop
# ============================================================================

# Deliberate fault for the scan shift check, never applied to a netlist that
# is handed on. The second flop of chain 3 takes its scan input from scan_in[3],
# or from its input buffer, in a copy of the netlist, so the first flop drives
# no scan input.

set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 NETLIST.v BROKEN.v" >&2; exit 2; }

perl -e '
  use strict; use warnings;
  local $/;
  my ($input, $output) = @ARGV;
  open my $handle, "<", $input or die "$input: $!\n";
  my $text = <$handle>;

  my ($first, $head) = $text =~ /(\n\s*SDF\w+\s[^;]*\.SI\((scan_in\[3\]|scan_in_buffer_3_net)\)[^;]*;)/
    or die "no flop on scan_in[3]\n";
  my ($link) = $first =~ /\.QN\(([^()]+?)\s*\)/ or die "first flop of chain 3 has no QN\n";
  my $count = ($text =~ s/\.SI\(\Q$link\E\s*\)/.SI($head)/g);
  die "chain 3 has $count second flops\n" unless $count == 1;

  open $handle, ">", $output or die "$output: $!\n";
  print $handle $text;
  print "chain 3 now skips the flop that drives $link\n";
' "$1" "$2"
