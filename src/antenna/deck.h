#pragma once

#include <map>
#include <string>
#include <vector>

#include "core/model.h"

namespace lihir {

struct NetGeometry;

// MACRO GATE TABLE

struct TableGate {
  Rect box;         // master-local, database units
  double area = 0;  // um2
};

// Gates behind one pin that share a net at one step of the build, with that net's own areas inside the master
struct TableGroup {
  std::vector<int> gates;
  double gateArea = 0;
  double layerArea = 0;  // um2 of the step's layer, or of GatPoly over field at the base step
  double contArea = 0;   // base step only
  double diffArea = 0;
  bool joinsPin = false;
};

struct TablePin {
  std::vector<TableGate> gates;
  std::vector<TableGroup> base;                // poly, gate and contacts only
  std::vector<std::vector<TableGroup>> steps;  // by build step, as far as the master has layers
};

struct TableMarker {
  std::string rule;
  Rect box;  // master-local
};

struct TableMaster {
  std::string name;
  std::map<std::string, TablePin> pins;
  bool aloneRun = false;  // the deck ran on the master placed alone
  std::vector<TableMarker> alone;
};

struct DeckRules {
  double polyRatio = 0;      // Ant.a
  double metalRatio = 0;     // Ant.b, cumulative over metals
  double contRatio = 0;      // Ant.c
  double viaRatio = 0;       // Ant.d, cumulative over vias
  double protectionArea = 0; // diffusion on the net above which a step's ratio is 0
};

struct GateTable {
  DeckRules rules;
  std::map<std::string, TableMaster> masters;
  const TableMaster* master(const std::string& name) const;
};

GateTable readGateTable(const std::string& path, const Technology& tech);

// DECK MODEL

// The layers of the build, Metal1 up to TopMetal2 with the cuts between them
std::vector<int> deckSteps(const Technology& tech);

// One gate polygon of a master behind a pin, or a cell's input pin as a whole
struct DeckGate {
  int terminal = -1;  // index into NetGeometry::terminals
  int gate = -1;      // index into the table pin's gates, -1 for a pin without a table entry
  Rect box;           // design coordinates
  double polyRatio = 0, contRatio = 0;
  std::vector<double> ratios;  // one per build step
  int joinStep = -1;           // first step at which the gate sees our wiring, -1 for never
  double ownMetal = 0, ownVia = 0;  // the sums before that step, which no wiring changes
  bool own(int step, bool cut, double limit) const {
    return joinStep < 0 || step < joinStep || (cut ? ownVia : ownMetal) >= limit;
  }
};

struct DeckMarker {
  std::string rule;  // Ant.a, Ant.c, Ant.b_<metal>, Ant.d_<via>
  int terminal = -1;
  int gate = -1;
  int layer = -1;    // the step's layer, -1 for Ant.a and Ant.c
  Rect box;
  double value = 0, limit = 0;
  bool own = false;  // the master's own: Ant.a, Ant.c, or a gate that sees none of our wiring up to the step
};

// True when one of the net's pins belongs to a master of the table
bool deckCovers(const Technology& tech, const Design& design, const GateTable& table, const NetGeometry& geometry);

std::vector<DeckGate> evaluateDeck(const Technology& tech, const Design& design, const GateTable& table,
                                   const NetGeometry& geometry);

std::vector<DeckMarker> deckMarkers(const Technology& tech, const GateTable& table, const std::vector<DeckGate>& gates);

// Markers of the master's own layout at the gates behind one pin: Ant.a, Ant.c, and sums that pass their limit
// before the gate reaches the pin
struct OwnMarker {
  std::string rule;
  int gate = -1;
  int layer = -1;  // -1 for Ant.a and Ant.c
  double value = 0, limit = 0;
};
std::vector<OwnMarker> ownMarkers(const Technology& tech, const GateTable& table, const TablePin& pin);

// What the deck gave on the master placed alone, for a marker in master coordinates
std::string aloneEvidence(const TableMaster& master, const std::string& rule, const Rect& box, Coord tolerance);

// The gates and markers of every net that reaches a master of the table
void writeDeckReport(const Technology& tech, const Design& design, const GateTable& table, const std::string& path);

}  // namespace lihir
