// RESET ONLY
module \$_SDFF_PN0_ (input C, input R, input D, output Q);
  wire next;
  `RESET_AND gate (.A(R), .B(D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFF_PN1_ (input C, input R, input D, output Q);
  wire term;
  wire next;
  \$_NOT_ invert (.A(R), .Y(term));
  `RESET_OR gate (.A(term), .B(D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFF_PP0_ (input C, input R, input D, output Q);
  wire term;
  wire next;
  \$_NOT_ invert (.A(R), .Y(term));
  `RESET_AND gate (.A(term), .B(D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFF_PP1_ (input C, input R, input D, output Q);
  wire next;
  `RESET_OR gate (.A(R), .B(D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// RESET OVER ENABLE
module \$_SDFFE_PN0P_ (input C, input R, input E, input D, output Q);
  wire kept;
  wire next;
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(kept));
  `RESET_AND gate (.A(R), .B(kept), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input C, input R, input E, input D, output Q);
  wire term;
  wire kept;
  wire next;
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(kept));
  \$_NOT_ invert (.A(R), .Y(term));
  `RESET_OR gate (.A(term), .B(kept), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFFE_PP0P_ (input C, input R, input E, input D, output Q);
  wire term;
  wire kept;
  wire next;
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(kept));
  \$_NOT_ invert (.A(R), .Y(term));
  `RESET_AND gate (.A(term), .B(kept), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, input R, input E, input D, output Q);
  wire kept;
  wire next;
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(kept));
  `RESET_OR gate (.A(R), .B(kept), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// ENABLE OVER RESET
module \$_SDFFCE_PN0P_ (input C, input R, input E, input D, output Q);
  wire next;
  `RESET_AND gate (.A(R), .B(D), .Y(next));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E), .D(next), .Q(Q));
endmodule

module \$_SDFFCE_PN1P_ (input C, input R, input E, input D, output Q);
  wire term;
  wire next;
  \$_NOT_ invert (.A(R), .Y(term));
  `RESET_OR gate (.A(term), .B(D), .Y(next));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E), .D(next), .Q(Q));
endmodule

module \$_SDFFCE_PP0P_ (input C, input R, input E, input D, output Q);
  wire term;
  wire next;
  \$_NOT_ invert (.A(R), .Y(term));
  `RESET_AND gate (.A(term), .B(D), .Y(next));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E), .D(next), .Q(Q));
endmodule

module \$_SDFFCE_PP1P_ (input C, input R, input E, input D, output Q);
  wire next;
  `RESET_OR gate (.A(R), .B(D), .Y(next));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E), .D(next), .Q(Q));
endmodule
