#!/usr/bin/env perl
use strict;
use warnings;

local $/;
my $source = <STDIN>;
my %enable;

while ($source =~ s/^[ \t]*clock_gate\s+\w+\s*\(\s*\.clk\(clk\),\s*\.enable\(([^()]+)\),\s*\.test_enable\((\w+)\),\s*\.gated_clk\((\w+)\)\s*\);\n\n?//m) {
  $enable{$3} = "$1 || $2";
}
die "no clock gate found\n" unless %enable;

for my $gated (sort keys %enable) {
  my $count = ($source =~ s/always_ff \@\(posedge \Q$gated\E\) begin/always_ff \@(posedge clk) if ($enable{$gated}) begin/g);
  die "$gated clocks $count blocks, not 1\n" unless $count == 1;
  $source =~ s/^[ \t]*logic\s+\Q$gated\E;\n//m or die "$gated is not declared alone\n";
  die "$gated is still used\n" if $source =~ /\b\Q$gated\E\b/;
}
die "a clock gate is left\n" if $source =~ /\bclock_gate\b/;
print $source;
