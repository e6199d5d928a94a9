#include "core/model.h"

namespace lihir {

namespace {

template <typename Emit>
void forEachNetShape(const Technology& tech, const Net& net, Emit emit) {
  for (const Segment& segment : net.segments) emit(segment.layer, segment.rect(), ShapeKind::Wire, -1);
  for (const ViaInstance& via : net.vias)
    for (const ViaShape& shape : tech.vias[size_t(via.via)].shapes)
      emit(shape.layer, transform(shape.rect, 0, 0, via.at, via.orient), ShapeKind::Via, -1);
}

Rect pinRect(const Technology& tech, const Component& component, const Rect& local) {
  const Macro& master = tech.macros[size_t(component.macro)];
  return transform(local, master.width, master.height, component.origin, component.orient);
}

}  // namespace

std::vector<FillShape> Design::netShapes(const Technology& tech, int netIndex) const {
  std::vector<FillShape> result;
  if (netIndex < 0 || netIndex >= int(nets.size())) return result;
  const Net& net = nets[size_t(netIndex)];
  forEachNetShape(tech, net,
                  [&](int layer, const Rect& rect, ShapeKind, int) { result.push_back({layer, rect}); });

  for (const NetPin& pin : net.pins) {
    if (pin.component < 0) continue;
    const Component& component = components[size_t(pin.component)];
    const Macro& master = tech.macros[size_t(component.macro)];
    int index = master.pinIndex(pin.pin);
    if (index < 0) continue;
    for (const PinShape& shape : master.pins[size_t(index)].shapes)
      result.push_back({shape.layer, pinRect(tech, component, shape.rect)});
  }
  for (const IoPin& pin : ioPins) {
    if (pin.net != net.name) continue;
    for (const PinShape& shape : pin.shapes) result.push_back({shape.layer, shape.rect});
  }
  return result;
}

void ShapeIndex::build(const Technology& tech, const Design& design, Coord binSize) {
  shapes.clear();

  // WIRES AND VIAS
  for (size_t n = 0; n < design.nets.size(); ++n) {
    const Net& net = design.nets[n];
    forEachNetShape(tech, net, [&](int layer, const Rect& rect, ShapeKind kind, int) {
      ShapeKind stored = kind == ShapeKind::Wire && net.special ? ShapeKind::Special : kind;
      shapes.push_back({layer, rect, int(n), stored, int(n)});
    });
  }

  // COMPONENT PINS AND OBSTRUCTIONS
  std::vector<std::vector<int>> pinNets(design.components.size());
  for (size_t c = 0; c < design.components.size(); ++c)
    pinNets[c].assign(tech.macros[size_t(design.components[c].macro)].pins.size(), -1);
  for (size_t n = 0; n < design.nets.size(); ++n) {
    for (const NetPin& pin : design.nets[n].pins) {
      if (pin.component < 0) continue;
      const Macro& master = tech.macros[size_t(design.components[size_t(pin.component)].macro)];
      int index = master.pinIndex(pin.pin);
      // A pin on a regular net keeps that net when a special net names it too
      if (index >= 0 && pinNets[size_t(pin.component)][size_t(index)] < 0)
        pinNets[size_t(pin.component)][size_t(index)] = int(n);
    }
  }
  for (size_t c = 0; c < design.components.size(); ++c) {
    const Component& component = design.components[c];
    if (component.status == PlacementStatus::Unplaced) continue;
    const Macro& master = tech.macros[size_t(component.macro)];
    for (size_t p = 0; p < master.pins.size(); ++p)
      for (const PinShape& shape : master.pins[p].shapes)
        shapes.push_back({shape.layer, pinRect(tech, component, shape.rect), pinNets[c][p], ShapeKind::Pin, int(c)});
    for (const PinShape& shape : master.obstructions)
      shapes.push_back({shape.layer, pinRect(tech, component, shape.rect), -1, ShapeKind::Obstruction, int(c),
                        shape.spacing, shape.ruleWidth});
  }

  // IO PINS AND FILL
  for (const IoPin& pin : design.ioPins) {
    int net = design.net(pin.net);
    for (const PinShape& shape : pin.shapes) shapes.push_back({shape.layer, shape.rect, net, ShapeKind::IoPin, net});
  }
  for (const FillShape& fill : design.fills) shapes.push_back({fill.layer, fill.rect, -1, ShapeKind::Fill, -1});

  // GRID
  Rect extent = design.dieArea;
  for (const ShapeRef& shape : shapes) {
    extent.xlo = std::min(extent.xlo, shape.rect.xlo);
    extent.ylo = std::min(extent.ylo, shape.rect.ylo);
    extent.xhi = std::max(extent.xhi, shape.rect.xhi);
    extent.yhi = std::max(extent.yhi, shape.rect.yhi);
  }
  grid.init(extent, int(tech.layers.size()), binSize);
  for (size_t i = 0; i < shapes.size(); ++i) grid.insert(shapes[i].layer, shapes[i].rect, int(i));
}

}  // namespace lihir
