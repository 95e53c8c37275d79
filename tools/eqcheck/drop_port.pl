# Turns an output port of a netlist into an inner wire; reads stdin, writes stdout.
my $port = shift;
local $/;
my $text = <STDIN>;
$text =~ s{(\bmodule\s+\S+\s*\()([^;]*?)(\)\s*;)}{
  my ($head, $ports, $tail) = ($1, $2, $3);
  my @kept = grep { !/^\s*\Q$port\E\s*$/ } split(/,/, $ports);
  $head . join(",", @kept) . $tail;
}ge;
$text =~ s{\boutput(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)}{wire$1}g;
print $text;
