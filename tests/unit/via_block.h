#pragma once

#include <string>
#include <vector>

#include "check.h"
#include "core/model.h"
#include "vias/vias.h"

namespace check {

// A drawn layout, read after the kit's technology LEF and any further LEFs, with its shape index
struct ViaBlock {
  lihir::Technology tech;
  lihir::Design design;
  lihir::ShapeIndex index;
};

inline void loadBlock(ViaBlock& block, const std::string& def, const std::vector<std::string>& lefs = {}) {
  lihir::readLef(platformLef("sg13g2_tech.lef"), block.tech);
  for (const std::string& lef : lefs) lihir::readLef(lef, block.tech);
  lihir::readDef(def, block.tech, block.design);
  block.index.build(block.tech, block.design);
}

inline const lihir::vias::ViaSite* siteOf(const std::vector<lihir::vias::ViaSite>& sites, const ViaBlock& block,
                                          const std::string& net) {
  for (const lihir::vias::ViaSite& site : sites)
    if (block.design.nets[size_t(site.net)].name == net) return &site;
  return nullptr;
}

}  // namespace check
