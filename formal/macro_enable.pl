#!/usr/bin/env perl
use strict;
use warnings;

# with --model, a macro model's copy that takes its clock edges only under clock_enable;
# without it, a wrapper whose macros run on clk and that copy, in place of their clock gates
my $model = @ARGV && $ARGV[0] eq '--model';

local $/;
my $source = <STDIN>;

if ($model) {
  $source =~ s/^module\s+(\w+)\s*\(/module $1_enabled (/m or die "no module header\n";
  $source =~ s/^([ \t]*)input(\s+)clk,\n/$1input$2clk,\n$1input$2clock_enable,\n/m
    or die "no input clk in the port list\n";
  my $blocks = ($source =~ s/always_ff \@\(posedge clk\)/always_ff \@(posedge clk) if (clock_enable)/g);
  die "no block on clk\n" unless $blocks;
  my $uses = () = $source =~ /\bclk\b/g;
  die "clk has $uses uses besides its $blocks blocks and its port\n" unless $uses == $blocks + 1;
  print $source;
  exit 0;
}

my %enable;
while ($source =~ s/^[ \t]*clock_gate\s+\w+\s*\(\s*\.clk\(clk\),\s*\.enable\(([^()]+)\),\s*\.test_enable\(([\w']+)\),\s*\.gated_clk\((\w+)\)\s*\);\n\n?//m) {
  $enable{$3} = "$1 || $2";
}
die "no clock gate found\n" unless %enable;

for my $gated (sort keys %enable) {
  my $count = ($source =~ s/^([ \t]*)(\w+)(\s+\w+\s*\((?:[^;]*?))\.clk\(\Q$gated\E\)/$1$2_enabled$3.clk(clk),\n$1  .clock_enable($enable{$gated})/gm);
  die "$gated clocks $count macros, not 1\n" unless $count == 1;
  $source =~ s/^[ \t]*logic\s+\Q$gated\E;\n//m or die "$gated is not declared alone\n";
  die "$gated is still used\n" if $source =~ /\b\Q$gated\E\b/;
}
die "a clock gate is left\n" if $source =~ /\bclock_gate\b/;
print $source;
