// A register behind a clock gate of the RTL, on the gate's own clock with the gate's enable in its own
module \$__NESTED_DFFE_ (input D, C, E, G, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D), .C(C), .E(E & G), .Q(Q));
endmodule
