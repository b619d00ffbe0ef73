# ASAP7 platform files, read where they lie
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# The kit macros that the RTL's wrappers instantiate
set kit_macros {fakeram_256x128 fakeregfile_128x64}

# Liberty of every cell family for one corner (SS, TT or FF) and Vt flavors (L, R, SL).
# Compressed files come from the build's own unpacked copy, since ABC reads no gzip.
proc cell_libraries {corner flavors} {
  global platform
  set files {}
  foreach flavor $flavors {
    foreach family {AO_%sVT_%s_nldm_211120 INVBUF_%sVT_%s_nldm_220122 OA_%sVT_%s_nldm_211120 SIMPLE_%sVT_%s_nldm_211120 SEQ_%sVT_%s_nldm_220123} {
      set name asap7sc7p5t_[format $family $flavor $corner].lib
      if {[file exists $platform/lib/NLDM/$name]} {
        lappend files $platform/lib/NLDM/$name
      } else {
        lappend files $::env(LIB_DIR)/$name
      }
    }
  }
  return $files
}

proc cell_lefs {flavors} {
  global platform
  set files {}
  foreach flavor $flavors {
    lappend files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return $files
}

proc macro_lef {name} {
  return $::platform/lef/$name.lef
}

proc macro_liberty {name} {
  return $::platform/lib/NLDM/$name.lib
}
